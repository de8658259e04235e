module vdv_fetch_fifo
  import vdv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  // reserved bits 63:60 and 31:28 of a run beat are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] push_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic push_error,

  output logic pop_valid,
  input  logic pop_ready,
  output logic [63:0] pop_data,
  output logic pop_error,

  output logic freed
);

  localparam int ENTRY_BITS = 57;
  localparam int POINTER_BITS = $clog2(RUN_FIFO_BEATS);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(RUN_FIFO_BEATS - 1);

  logic [ENTRY_BITS-1:0] entry [RUN_FIFO_BEATS];
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic load_head;

  assign push_entry = {push_error, push_data[59:32], push_data[27:0]};

  // entry bank, one clock gate per entry
  for (genvar i = 0; i < RUN_FIFO_BEATS; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] value;

    vdv_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign entry[i] = value;
  end

  // pointers and fill level
  assign load_head = count != '0 && (!pop_valid || pop_ready);
  assign freed = load_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (load_head) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(load_head);
    end
  end

  // head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
    end else if (load_head) begin
      pop_valid <= 1'b1;
    end else if (pop_ready) begin
      pop_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head <= entry[read_pointer];
    end
  end

  assign pop_data = {4'b0000, head[55:28], 4'b0000, head[27:0]};
  assign pop_error = head[56];

endmodule
