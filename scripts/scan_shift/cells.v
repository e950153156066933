// Physical-only cells of the kit's LEF that its Verilog models leave out.
module DECAPx2b_ASAP7_75t_R;
endmodule

module TAPCELL_WITH_FILLER_ASAP7_75t_R;
endmodule
