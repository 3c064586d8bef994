// Clock checkers on the ten SRAM macros of the top level

bind albatross albatross_macro_clock_check #(
  .NAME      ("u_mem_tb0"),
  .DUAL_PORT (1'b0)
) u_clocks_tb0 (
  .clk         (u_mem_tb0.clk),
  .rst_n       (u_mem_tb0.rst_n),
  .other_rst_n (axil_rst_n),
  .clk0        (u_mem_tb0.u_macro.clk0),
  .csb0        (u_mem_tb0.u_macro.csb0),
  .web0        (u_mem_tb0.u_macro.web0),
  .clk1        (u_mem_tb0.u_macro.clk1),
  .csb1        (u_mem_tb0.u_macro.csb1)
);

bind albatross albatross_macro_clock_check #(
  .NAME      ("u_mem_tb1"),
  .DUAL_PORT (1'b0)
) u_clocks_tb1 (
  .clk         (u_mem_tb1.clk),
  .rst_n       (u_mem_tb1.rst_n),
  .other_rst_n (axil_rst_n),
  .clk0        (u_mem_tb1.u_macro.clk0),
  .csb0        (u_mem_tb1.u_macro.csb0),
  .web0        (u_mem_tb1.u_macro.web0),
  .clk1        (u_mem_tb1.u_macro.clk1),
  .csb1        (u_mem_tb1.u_macro.csb1)
);

bind albatross albatross_macro_clock_check #(
  .NAME      ("u_mem_tb2"),
  .DUAL_PORT (1'b0)
) u_clocks_tb2 (
  .clk         (u_mem_tb2.clk),
  .rst_n       (u_mem_tb2.rst_n),
  .other_rst_n (axil_rst_n),
  .clk0        (u_mem_tb2.u_macro.clk0),
  .csb0        (u_mem_tb2.u_macro.csb0),
  .web0        (u_mem_tb2.u_macro.web0),
  .clk1        (u_mem_tb2.u_macro.clk1),
  .csb1        (u_mem_tb2.u_macro.csb1)
);

bind albatross albatross_macro_clock_check #(
  .NAME      ("u_mem_tb3"),
  .DUAL_PORT (1'b0)
) u_clocks_tb3 (
  .clk         (u_mem_tb3.clk),
  .rst_n       (u_mem_tb3.rst_n),
  .other_rst_n (axil_rst_n),
  .clk0        (u_mem_tb3.u_macro.clk0),
  .csb0        (u_mem_tb3.u_macro.csb0),
  .web0        (u_mem_tb3.u_macro.web0),
  .clk1        (u_mem_tb3.u_macro.clk1),
  .csb1        (u_mem_tb3.u_macro.csb1)
);

bind albatross albatross_macro_clock_check #(
  .NAME      ("u_mem_mag0"),
  .DUAL_PORT (1'b1)
) u_clocks_mag0 (
  .clk         (u_mem_mag0.clk),
  .rst_n       (u_mem_mag0.rst_n),
  .other_rst_n (axil_rst_n),
  .clk0        (u_mem_mag0.u_macro.clk0),
  .csb0        (u_mem_mag0.u_macro.csb0),
  .web0        (u_mem_mag0.u_macro.web0),
  .clk1        (u_mem_mag0.u_macro.clk1),
  .csb1        (u_mem_mag0.u_macro.csb1)
);

bind albatross albatross_macro_clock_check #(
  .NAME      ("u_mem_mag1"),
  .DUAL_PORT (1'b1)
) u_clocks_mag1 (
  .clk         (u_mem_mag1.clk),
  .rst_n       (u_mem_mag1.rst_n),
  .other_rst_n (axil_rst_n),
  .clk0        (u_mem_mag1.u_macro.clk0),
  .csb0        (u_mem_mag1.u_macro.csb0),
  .web0        (u_mem_mag1.u_macro.web0),
  .clk1        (u_mem_mag1.u_macro.clk1),
  .csb1        (u_mem_mag1.u_macro.csb1)
);

bind albatross albatross_macro_clock_check #(
  .NAME      ("u_mem_ref0"),
  .DUAL_PORT (1'b0)
) u_clocks_ref0 (
  .clk         (u_mem_ref0.clk),
  .rst_n       (u_mem_ref0.rst_n),
  .other_rst_n (axil_rst_n),
  .clk0        (u_mem_ref0.u_macro.clk0),
  .csb0        (u_mem_ref0.u_macro.csb0),
  .web0        (u_mem_ref0.u_macro.web0),
  .clk1        (u_mem_ref0.u_macro.clk1),
  .csb1        (u_mem_ref0.u_macro.csb1)
);

bind albatross albatross_macro_clock_check #(
  .NAME      ("u_mem_ref1"),
  .DUAL_PORT (1'b0)
) u_clocks_ref1 (
  .clk         (u_mem_ref1.clk),
  .rst_n       (u_mem_ref1.rst_n),
  .other_rst_n (axil_rst_n),
  .clk0        (u_mem_ref1.u_macro.clk0),
  .csb0        (u_mem_ref1.u_macro.csb0),
  .web0        (u_mem_ref1.u_macro.web0),
  .clk1        (u_mem_ref1.u_macro.clk1),
  .csb1        (u_mem_ref1.u_macro.csb1)
);

bind albatross albatross_macro_clock_check #(
  .NAME      ("u_mem_pix0"),
  .DUAL_PORT (1'b1)
) u_clocks_pix0 (
  .clk         (u_mem_pix0.clk),
  .rst_n       (u_mem_pix0.rst_n),
  .other_rst_n (axil_rst_n),
  .clk0        (u_mem_pix0.u_macro.clk0),
  .csb0        (u_mem_pix0.u_macro.csb0),
  .web0        (u_mem_pix0.u_macro.web0),
  .clk1        (u_mem_pix0.u_macro.clk1),
  .csb1        (u_mem_pix0.u_macro.csb1)
);

bind albatross albatross_macro_clock_check #(
  .NAME      ("u_mem_pix1"),
  .DUAL_PORT (1'b1)
) u_clocks_pix1 (
  .clk         (u_mem_pix1.clk),
  .rst_n       (u_mem_pix1.rst_n),
  .other_rst_n (axil_rst_n),
  .clk0        (u_mem_pix1.u_macro.clk0),
  .csb0        (u_mem_pix1.u_macro.csb0),
  .web0        (u_mem_pix1.u_macro.web0),
  .clk1        (u_mem_pix1.u_macro.clk1),
  .csb1        (u_mem_pix1.u_macro.csb1)
);
