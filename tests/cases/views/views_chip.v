// Chip that holds the block alone, with each block port wired to a chip port of the same name.
module views_chip (
  input          clk_dsp,
  input          rst_dsp_n,
  input          pclk,
  input          presetn,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  input          eq_valid,
  input  [4095:0] eq_data,
  output         dr_valid,
  output [383:0] dr_phase,
  input          scan_en,
  input  [9:0]   scan_in,
  output [9:0]   scan_out
);

  isabela_cpr u_block (
    .clk_dsp     (clk_dsp),
    .rst_dsp_n   (rst_dsp_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .eq_valid    (eq_valid),
    .eq_data     (eq_data),
    .dr_valid    (dr_valid),
    .dr_phase    (dr_phase),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
