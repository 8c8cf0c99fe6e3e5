// Register cells of ASAP7 for Verilator, which would race on the kit's UDP
// models behind zero-delay clock buffers. ICGx1_ASAP7_75t_R has its own file.

module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module SDFHx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module SDFHx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module SDFHx4_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !D;

endmodule

module DFFHQNx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !D;

endmodule

module DFFHQNx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !D;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  // set wins over reset, as in the kit model
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
  end

endmodule

module SDFHx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module SDFHx2_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module SDFHx3_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module SDFHx4_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module DFFHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !D;

endmodule

module DFFHQNx2_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !D;

endmodule

module DFFHQNx3_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !D;

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  // set wins over reset, as in the kit model
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
  end

endmodule

// other clock gates of the kit: the function of ICGx1_ASAP7_75t_R, in another threshold
// voltage or drive (ICGx2_ASAP7_75t_R, and ICGx5_ASAP7_75t_R: the top's producer-index row gates)
`define ACP_ICG_MODEL(NAME) \
module NAME (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  ICGx1_ASAP7_75t_R u_icg (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK)); \
endmodule

`ACP_ICG_MODEL(ICGx1_ASAP7_75t_L)

`ACP_ICG_MODEL(ICGx2_ASAP7_75t_R)

`ACP_ICG_MODEL(ICGx5_ASAP7_75t_R)

module SDFHx1_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module SDFHx2_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module SDFHx3_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module SDFHx4_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !(SE ? SI : D);

endmodule

module DFFHQNx1_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !D;

endmodule

module DFFHQNx2_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !D;

endmodule

module DFFHQNx3_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) QN <= !D;

endmodule

module DFFASRHQNx1_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  // set wins over reset, as in the kit model
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
  end

endmodule

`ACP_ICG_MODEL(ICGx1_ASAP7_75t_SL)
