/* ============================================================================
   asap7sc7p5t_SEQ_LVT_SS_nldm_case.lib: hand-written flops and clock gates for test cases
   ============================================================================ */
library (asap7sc7p5t_SEQ_LVT_SS_nldm_case) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);

  cell (DFFHQNx1_ASAP7_75t_L) {
    area : 0.29;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
  }


  cell (SDFHx1_ASAP7_75t_L) {
    area : 0.36;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!SI * SE)";
    }
  }

  cell (ICGx1_ASAP7_75t_L) {
    area : 0.3;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (SE) {
      clock_gate_test_pin : true;
      direction : input;
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "(CLK * IQ)";
    }
    statetable ("CLK ENA SE", "IQ") {
      table : "L L L : - : L, \
               L L H : - : H, \
               L H L : - : H, \
               L H H : - : H, \
               H - - : - : N";
    }
  }
}
