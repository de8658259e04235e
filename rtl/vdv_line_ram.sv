module vdv_line_ram (
  input  logic clk,
  input  logic scan_en,
  input  logic we,
  input  logic [8:0] waddr,
  input  logic [31:0] wdata,
  input  logic re,
  input  logic [8:0] raddr,
  output logic [31:0] rdata
);

  logic [31:0] read_word;
  logic [31:0] capture;

  // each port is clocked only in the cycles that access it, since the macro takes the same energy on every clock
  // edge whether it is selected or not. dout1 then holds the last word read
  logic write_clk;
  logic read_clk;

  vdv_clock_gate u_write_gate (
    .clk(clk),
    .enable(we),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  vdv_clock_gate u_read_gate (
    .clk(clk),
    .enable(re),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(write_clk),
    .csb0(~we),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(waddr),
    .din0(wdata),
    .dout0(),
    .clk1(read_clk),
    .csb1(~re),
    .addr1(raddr),
    .dout1(read_word)
  );

  // dout1 settles after the falling edge and is taken on the next rising edge
  // with no gate in front, so the half-cycle path stays short
  always_ff @(posedge clk) begin
    capture <= read_word;
  end

  assign rdata = capture;

endmodule
