module vdv_compare_fifo
  import vdv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [31:0] push_data,
  output logic full,

  output logic rec_valid,
  input  logic rec_ready,
  output logic [31:0] rec_data
);

  localparam int INDEX_BITS = 4;

  // records held, in the entries and the output register together
  logic [INDEX_BITS:0] held;
  logic write;
  logic pop;

  assign full = (held == (INDEX_BITS + 1)'(REC_FIFO_DEPTH));
  assign write = push & ~full;
  assign pop = rec_valid & rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (write & ~pop) begin
      held <= held + 1'b1;
    end else if (pop & ~write) begin
      held <= held - 1'b1;
    end
  end

  // entry pointers
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] read_pointer;
  logic stored;
  logic load;

  assign stored = (write_pointer != read_pointer);
  assign load = stored & (~rec_valid | rec_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // entries, each on its own gated clock
  logic [REC_FIFO_DEPTH-1:0][31:0] entries;

  for (genvar i = 0; i < REC_FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [31:0] entry;

    vdv_clock_gate u_gate (
      .clk(clk),
      .enable(write & (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // output register, so the record port is driven straight from flops
  logic output_clk;

  vdv_clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    rec_data <= entries[read_pointer[INDEX_BITS-1:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (load) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

endmodule
