// Platform scan flops with a clock-to-output delay for the shift simulation.
`timescale 1ns / 10ps

// The cell models have no delay, so a flop behind a few clock buffers would take
// the value that its neighbour launched on the same edge. 20 ps on every output
// keeps each edge's captures ahead of its launches.
module scan_flop_x1 (output QN, input D, input SE, input SI, input CLK);
  wire qn;
  SDFHx1_ASAP7_75t_R u_cell (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module scan_flop_x2 (output QN, input D, input SE, input SI, input CLK);
  wire qn;
  SDFHx2_ASAP7_75t_R u_cell (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module scan_flop_x3 (output QN, input D, input SE, input SI, input CLK);
  wire qn;
  SDFHx3_ASAP7_75t_R u_cell (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module scan_flop_x4 (output QN, input D, input SE, input SI, input CLK);
  wire qn;
  SDFHx4_ASAP7_75t_R u_cell (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule
