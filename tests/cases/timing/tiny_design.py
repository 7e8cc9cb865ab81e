#!/usr/bin/env python3
# ============================================================================
# tiny_design.py: writes the small two-level design of the timing cases
# ============================================================================
"""Writes the netlists and wire files of a small stand-in for the two levels
(two flops a slice, eight copies), and a wire file cut off in its middle,
into the folder given. They are written at run time so that the cases hold
no netlist or wire file of their own."""

import os
import sys

FILES = {}

FILES['tiny_slice.v'] = '''\
// ============================================================================
// tiny_slice.v: two-flop stand-in for the slice netlist
// ============================================================================

module sge_slice (clk, d, q);
  input  clk;
  input  d;
  output q;

  wire first_qn;
  wire second_d;

  DFFHQNx1_ASAP7_75t_L first  (.CLK(clk), .D(d), .QN(first_qn));
  INVx2_ASAP7_75t_L    invert (.A(first_qn), .Y(second_d));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk), .D(second_d), .QN(q));
endmodule
'''

FILES['tiny_top.v'] = '''\
// ============================================================================
// tiny_top.v: stand-in top with eight slice copies
// ============================================================================

module sge_top (clk, d_in, q_out);
  input        clk;
  input        d_in;
  output [7:0] q_out;

  wire       launch_qn;
  wire [7:0] slice_q;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d_in), .QN(launch_qn));

  sge_slice u_slice_0 (.clk(clk), .d(launch_qn), .q(slice_q[0]));
  sge_slice u_slice_1 (.clk(clk), .d(launch_qn), .q(slice_q[1]));
  sge_slice u_slice_2 (.clk(clk), .d(launch_qn), .q(slice_q[2]));
  sge_slice u_slice_3 (.clk(clk), .d(launch_qn), .q(slice_q[3]));
  sge_slice u_slice_4 (.clk(clk), .d(launch_qn), .q(slice_q[4]));
  sge_slice u_slice_5 (.clk(clk), .d(launch_qn), .q(slice_q[5]));
  sge_slice u_slice_6 (.clk(clk), .d(launch_qn), .q(slice_q[6]));
  sge_slice u_slice_7 (.clk(clk), .d(launch_qn), .q(slice_q[7]));

  DFFHQNx1_ASAP7_75t_L capture_0 (.CLK(clk), .D(slice_q[0]), .QN(q_out[0]));
  DFFHQNx1_ASAP7_75t_L capture_1 (.CLK(clk), .D(slice_q[1]), .QN(q_out[1]));
  DFFHQNx1_ASAP7_75t_L capture_2 (.CLK(clk), .D(slice_q[2]), .QN(q_out[2]));
  DFFHQNx1_ASAP7_75t_L capture_3 (.CLK(clk), .D(slice_q[3]), .QN(q_out[3]));
  DFFHQNx1_ASAP7_75t_L capture_4 (.CLK(clk), .D(slice_q[4]), .QN(q_out[4]));
  DFFHQNx1_ASAP7_75t_L capture_5 (.CLK(clk), .D(slice_q[5]), .QN(q_out[5]));
  DFFHQNx1_ASAP7_75t_L capture_6 (.CLK(clk), .D(slice_q[6]), .QN(q_out[6]));
  DFFHQNx1_ASAP7_75t_L capture_7 (.CLK(clk), .D(slice_q[7]), .QN(q_out[7]));
endmodule
'''

FILES['tiny_slice.spef'] = '''\
// ============================================================================
// tiny_slice.spef: wires of the two-flop slice stand-in
// ============================================================================

*SPEF "IEEE 1481-1998"
*DESIGN "sge_slice"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
d I
q O

*D_NET clk 0.00360
*CONN
*P clk I
*I first:CLK I
*I second:CLK I
*CAP
1 clk:1 0.00120
2 clk:2 0.00120
3 clk:3 0.00120
*RES
1 clk clk:1 24.0
2 clk:1 clk:2 24.0
3 clk:2 first:CLK 24.0
4 clk:2 clk:3 24.0
5 clk:3 second:CLK 24.0
*END

*D_NET d 0.00240
*CONN
*P d I
*I first:D I
*CAP
1 d:1 0.00120
2 d:2 0.00120
*RES
1 d d:1 24.0
2 d:1 d:2 24.0
3 d:2 first:D 24.0
*END

*D_NET first_qn 0.00240
*CONN
*I first:QN O
*I invert:A I
*CAP
1 first_qn:1 0.00120
2 first_qn:2 0.00120
*RES
1 first:QN first_qn:1 24.0
2 first_qn:1 first_qn:2 24.0
3 first_qn:2 invert:A 24.0
*END

*D_NET second_d 0.00240
*CONN
*I invert:Y O
*I second:D I
*CAP
1 second_d:1 0.00120
2 second_d:2 0.00120
*RES
1 invert:Y second_d:1 24.0
2 second_d:1 second_d:2 24.0
3 second_d:2 second:D 24.0
*END

*D_NET q 0.00240
*CONN
*I second:QN O
*P q O
*CAP
1 q:1 0.00120
2 q:2 0.00120
*RES
1 second:QN q:1 24.0
2 q:1 q:2 24.0
3 q:2 q 24.0
*END
'''

FILES['tiny_top.spef'] = '''\
// ============================================================================
// tiny_top.spef: wires of the stand-in top
// ============================================================================

*SPEF "IEEE 1481-1998"
*DESIGN "sge_top"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
d_in I
q_out[0] O
q_out[1] O
q_out[2] O
q_out[3] O
q_out[4] O
q_out[5] O
q_out[6] O
q_out[7] O

*D_NET clk 0.03600
*CONN
*P clk I
*I launch:CLK I
*I u_slice_0:clk I
*I capture_0:CLK I
*I u_slice_1:clk I
*I capture_1:CLK I
*I u_slice_2:clk I
*I capture_2:CLK I
*I u_slice_3:clk I
*I capture_3:CLK I
*I u_slice_4:clk I
*I capture_4:CLK I
*I u_slice_5:clk I
*I capture_5:CLK I
*I u_slice_6:clk I
*I capture_6:CLK I
*I u_slice_7:clk I
*I capture_7:CLK I
*CAP
1 clk:1 0.00200
2 clk:2 0.00200
3 clk:3 0.00200
4 clk:4 0.00200
5 clk:5 0.00200
6 clk:6 0.00200
7 clk:7 0.00200
8 clk:8 0.00200
9 clk:9 0.00200
10 clk:10 0.00200
11 clk:11 0.00200
12 clk:12 0.00200
13 clk:13 0.00200
14 clk:14 0.00200
15 clk:15 0.00200
16 clk:16 0.00200
17 clk:17 0.00200
18 clk:18 0.00200
*RES
1 clk clk:1 12.0
2 clk:1 clk:2 12.0
3 clk:2 launch:CLK 12.0
4 clk:2 clk:3 12.0
5 clk:3 u_slice_0:clk 12.0
6 clk:3 clk:4 12.0
7 clk:4 capture_0:CLK 12.0
8 clk:4 clk:5 12.0
9 clk:5 u_slice_1:clk 12.0
10 clk:5 clk:6 12.0
11 clk:6 capture_1:CLK 12.0
12 clk:6 clk:7 12.0
13 clk:7 u_slice_2:clk 12.0
14 clk:7 clk:8 12.0
15 clk:8 capture_2:CLK 12.0
16 clk:8 clk:9 12.0
17 clk:9 u_slice_3:clk 12.0
18 clk:9 clk:10 12.0
19 clk:10 capture_3:CLK 12.0
20 clk:10 clk:11 12.0
21 clk:11 u_slice_4:clk 12.0
22 clk:11 clk:12 12.0
23 clk:12 capture_4:CLK 12.0
24 clk:12 clk:13 12.0
25 clk:13 u_slice_5:clk 12.0
26 clk:13 clk:14 12.0
27 clk:14 capture_5:CLK 12.0
28 clk:14 clk:15 12.0
29 clk:15 u_slice_6:clk 12.0
30 clk:15 clk:16 12.0
31 clk:16 capture_6:CLK 12.0
32 clk:16 clk:17 12.0
33 clk:17 u_slice_7:clk 12.0
34 clk:17 clk:18 12.0
35 clk:18 capture_7:CLK 12.0
*END

*D_NET d_in 0.00240
*CONN
*P d_in I
*I launch:D I
*CAP
1 d_in:1 0.00120
2 d_in:2 0.00120
*RES
1 d_in d_in:1 24.0
2 d_in:1 d_in:2 24.0
3 d_in:2 launch:D 24.0
*END

*D_NET launch_qn 0.01080
*CONN
*I launch:QN O
*I u_slice_0:d I
*I u_slice_1:d I
*I u_slice_2:d I
*I u_slice_3:d I
*I u_slice_4:d I
*I u_slice_5:d I
*I u_slice_6:d I
*I u_slice_7:d I
*CAP
1 launch_qn:1 0.00120
2 launch_qn:2 0.00120
3 launch_qn:3 0.00120
4 launch_qn:4 0.00120
5 launch_qn:5 0.00120
6 launch_qn:6 0.00120
7 launch_qn:7 0.00120
8 launch_qn:8 0.00120
9 launch_qn:9 0.00120
*RES
1 launch:QN launch_qn:1 24.0
2 launch_qn:1 launch_qn:2 24.0
3 launch_qn:2 u_slice_0:d 24.0
4 launch_qn:2 launch_qn:3 24.0
5 launch_qn:3 u_slice_1:d 24.0
6 launch_qn:3 launch_qn:4 24.0
7 launch_qn:4 u_slice_2:d 24.0
8 launch_qn:4 launch_qn:5 24.0
9 launch_qn:5 u_slice_3:d 24.0
10 launch_qn:5 launch_qn:6 24.0
11 launch_qn:6 u_slice_4:d 24.0
12 launch_qn:6 launch_qn:7 24.0
13 launch_qn:7 u_slice_5:d 24.0
14 launch_qn:7 launch_qn:8 24.0
15 launch_qn:8 u_slice_6:d 24.0
16 launch_qn:8 launch_qn:9 24.0
17 launch_qn:9 u_slice_7:d 24.0
*END

*D_NET slice_q[0] 0.00240
*CONN
*I u_slice_0:q O
*I capture_0:D I
*CAP
1 slice_q[0]:1 0.00120
2 slice_q[0]:2 0.00120
*RES
1 u_slice_0:q slice_q[0]:1 24.0
2 slice_q[0]:1 slice_q[0]:2 24.0
3 slice_q[0]:2 capture_0:D 24.0
*END

*D_NET slice_q[1] 0.00240
*CONN
*I u_slice_1:q O
*I capture_1:D I
*CAP
1 slice_q[1]:1 0.00120
2 slice_q[1]:2 0.00120
*RES
1 u_slice_1:q slice_q[1]:1 24.0
2 slice_q[1]:1 slice_q[1]:2 24.0
3 slice_q[1]:2 capture_1:D 24.0
*END

*D_NET slice_q[2] 0.00240
*CONN
*I u_slice_2:q O
*I capture_2:D I
*CAP
1 slice_q[2]:1 0.00120
2 slice_q[2]:2 0.00120
*RES
1 u_slice_2:q slice_q[2]:1 24.0
2 slice_q[2]:1 slice_q[2]:2 24.0
3 slice_q[2]:2 capture_2:D 24.0
*END

*D_NET slice_q[3] 0.00240
*CONN
*I u_slice_3:q O
*I capture_3:D I
*CAP
1 slice_q[3]:1 0.00120
2 slice_q[3]:2 0.00120
*RES
1 u_slice_3:q slice_q[3]:1 24.0
2 slice_q[3]:1 slice_q[3]:2 24.0
3 slice_q[3]:2 capture_3:D 24.0
*END

*D_NET slice_q[4] 0.00240
*CONN
*I u_slice_4:q O
*I capture_4:D I
*CAP
1 slice_q[4]:1 0.00120
2 slice_q[4]:2 0.00120
*RES
1 u_slice_4:q slice_q[4]:1 24.0
2 slice_q[4]:1 slice_q[4]:2 24.0
3 slice_q[4]:2 capture_4:D 24.0
*END

*D_NET slice_q[5] 0.00240
*CONN
*I u_slice_5:q O
*I capture_5:D I
*CAP
1 slice_q[5]:1 0.00120
2 slice_q[5]:2 0.00120
*RES
1 u_slice_5:q slice_q[5]:1 24.0
2 slice_q[5]:1 slice_q[5]:2 24.0
3 slice_q[5]:2 capture_5:D 24.0
*END

*D_NET slice_q[6] 0.00240
*CONN
*I u_slice_6:q O
*I capture_6:D I
*CAP
1 slice_q[6]:1 0.00120
2 slice_q[6]:2 0.00120
*RES
1 u_slice_6:q slice_q[6]:1 24.0
2 slice_q[6]:1 slice_q[6]:2 24.0
3 slice_q[6]:2 capture_6:D 24.0
*END

*D_NET slice_q[7] 0.00240
*CONN
*I u_slice_7:q O
*I capture_7:D I
*CAP
1 slice_q[7]:1 0.00120
2 slice_q[7]:2 0.00120
*RES
1 u_slice_7:q slice_q[7]:1 24.0
2 slice_q[7]:1 slice_q[7]:2 24.0
3 slice_q[7]:2 capture_7:D 24.0
*END

*D_NET q_out[0] 0.00240
*CONN
*I capture_0:QN O
*P q_out[0] O
*CAP
1 q_out[0]:1 0.00120
2 q_out[0]:2 0.00120
*RES
1 capture_0:QN q_out[0]:1 24.0
2 q_out[0]:1 q_out[0]:2 24.0
3 q_out[0]:2 q_out[0] 24.0
*END

*D_NET q_out[1] 0.00240
*CONN
*I capture_1:QN O
*P q_out[1] O
*CAP
1 q_out[1]:1 0.00120
2 q_out[1]:2 0.00120
*RES
1 capture_1:QN q_out[1]:1 24.0
2 q_out[1]:1 q_out[1]:2 24.0
3 q_out[1]:2 q_out[1] 24.0
*END

*D_NET q_out[2] 0.00240
*CONN
*I capture_2:QN O
*P q_out[2] O
*CAP
1 q_out[2]:1 0.00120
2 q_out[2]:2 0.00120
*RES
1 capture_2:QN q_out[2]:1 24.0
2 q_out[2]:1 q_out[2]:2 24.0
3 q_out[2]:2 q_out[2] 24.0
*END

*D_NET q_out[3] 0.00240
*CONN
*I capture_3:QN O
*P q_out[3] O
*CAP
1 q_out[3]:1 0.00120
2 q_out[3]:2 0.00120
*RES
1 capture_3:QN q_out[3]:1 24.0
2 q_out[3]:1 q_out[3]:2 24.0
3 q_out[3]:2 q_out[3] 24.0
*END

*D_NET q_out[4] 0.00240
*CONN
*I capture_4:QN O
*P q_out[4] O
*CAP
1 q_out[4]:1 0.00120
2 q_out[4]:2 0.00120
*RES
1 capture_4:QN q_out[4]:1 24.0
2 q_out[4]:1 q_out[4]:2 24.0
3 q_out[4]:2 q_out[4] 24.0
*END

*D_NET q_out[5] 0.00240
*CONN
*I capture_5:QN O
*P q_out[5] O
*CAP
1 q_out[5]:1 0.00120
2 q_out[5]:2 0.00120
*RES
1 capture_5:QN q_out[5]:1 24.0
2 q_out[5]:1 q_out[5]:2 24.0
3 q_out[5]:2 q_out[5] 24.0
*END

*D_NET q_out[6] 0.00240
*CONN
*I capture_6:QN O
*P q_out[6] O
*CAP
1 q_out[6]:1 0.00120
2 q_out[6]:2 0.00120
*RES
1 capture_6:QN q_out[6]:1 24.0
2 q_out[6]:1 q_out[6]:2 24.0
3 q_out[6]:2 q_out[6] 24.0
*END

*D_NET q_out[7] 0.00240
*CONN
*I capture_7:QN O
*P q_out[7] O
*CAP
1 q_out[7]:1 0.00120
2 q_out[7]:2 0.00120
*RES
1 capture_7:QN q_out[7]:1 24.0
2 q_out[7]:1 q_out[7]:2 24.0
3 q_out[7]:2 q_out[7] 24.0
*END
'''

FILES['tiny_slice_truncated.spef'] = '''\
// ============================================================================
// tiny_slice_truncated.spef: slice wires cut off in a net
// ============================================================================

*SPEF "IEEE 1481-1998"
*DESIGN "sge_slice"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
d I
q O

*D_NET clk 0.00360
*CONN
*P clk I
*I first:CLK I
*I second:CLK I
*CAP
1 clk:1 0.00120
2 clk:2 0.00120
3 clk:3 0.00120
*RES
1 clk clk:1 24.0
2 clk:1 clk:2 24.0
3 clk:2 first:CLK 24.0
4 clk:2 clk:3 24.0
5 clk:3 second:CLK 24.0
*END

*D_NET d 0.00240
*CONN
*P d I
*I first:D I
*CAP
1 d:1 0.00120
2 d:2 0.00120
*RES
1 d d:1 24.0
2 d:1 d:2 24.0
3 d:2 first:D 24.0
*END

*D_NET first_qn 0.00240
*CONN
*I first:QN O
*I invert:A I
*CAP
1 first_qn:1 0.00120
2 first_qn:2 0.00120
*RES
1 first:QN first_qn:1 24.0
2 first_qn:1 first_qn:2 24.0
3 first_qn:2 invert:A 24.0
*END

*D_NET second_d 0.00240
*CONN
*I invert:Y O
'''


def main():
    if len(sys.argv) != 2:
        print("usage: tiny_design.py FOLDER", file=sys.stderr)
        return 2
    os.makedirs(sys.argv[1], exist_ok=True)
    for name, text in FILES.items():
        with open(os.path.join(sys.argv[1], name), "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
