// SRAM and clock-gate boxes and tie cell models for the survivor proofs.

(* blackbox *)
module sram_1p_256x16 (
  input         clk,
  input         en,
  input         wr,
  input  [7:0]  addr,
  input  [15:0] wr_data,
  output [15:0] rd_data
);
endmodule

(* blackbox *)
module sram_2p_256x32 (
  input         wr_clk,
  input         wr_en,
  input  [7:0]  wr_addr,
  input  [31:0] wr_data,
  input         rd_clk,
  input         rd_en,
  input  [7:0]  rd_addr,
  output [31:0] rd_data
);
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
endmodule

module sg13g2_tiehi (
  output L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output L_LO
);
  assign L_LO = 1'b0;
endmodule
