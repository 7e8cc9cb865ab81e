/* ============================================================================
   asap7sc7p5t_AO_SLVT_SS_nldm_case.lib: hand-written complex gates for test cases
   ============================================================================ */
library (asap7sc7p5t_AO_SLVT_SS_nldm_case) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);

  cell (AOI221x1_ASAP7_75t_SL) {
    area : 0.1;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (A1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (C) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "(!((A1 * A2) + (B1 * B2) + C))";
    }
  }

  cell (AOI22x1_ASAP7_75t_SL) {
    area : 0.08;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (A1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "(!((A1 * A2) + (B1 * B2)))";
    }
  }

  cell (OAI33xp33_ASAP7_75t_SL) {
    area : 0.09;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (A1) {
      direction : input;
    }
    pin (A2) {
      direction : input;
    }
    pin (A3) {
      direction : input;
    }
    pin (B1) {
      direction : input;
    }
    pin (B2) {
      direction : input;
    }
    pin (B3) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!((A1 + A2 + A3) * (B1 + B2 + B3)))";
    }
  }

  cell (NAND5xp2_ASAP7_75t_SL) {
    area : 0.07;
    pg_pin (VDD) {
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
    }
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (C) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (E) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(!(A * B * C * D * E))";
    }
  }
}
