module vdv_line_ring
  import vdv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic fill_start,
  input  logic [2:0] fill_slot,
  input  logic [7:0] fill_page,
  input  logic [15:0] fill_line,
  input  logic wr_en,
  input  logic [2:0] wr_slot,
  input  logic [8:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic fill_done,
  input  logic [2:0] done_slot,
  input  logic done_bad,
  input  logic [SLOTS-1:0] free_mask,

  output slot_state_t [SLOTS-1:0] slot_state,
  output logic [SLOTS-1:0][7:0] slot_page,
  output logic [SLOTS-1:0][15:0] slot_line,
  output logic [SLOTS-1:0] slot_bad,

  input  logic rd_en,
  input  logic [8:0] rd_addr,
  input  logic [SLOTS-1:0] rd_cs,
  input  logic [V_STREAMS-1:0][2:0] rd_stream_slot,
  output logic stream_valid,
  output logic [V_STREAMS-1:0][31:0] stream_word
);

  localparam int GROUP_SLOTS = SLOTS / 2;

  // slot states and tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_state[i] <= SLOT_FREE;
      end
      slot_page <= '0;
      slot_line <= '0;
      slot_bad <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (fill_start && fill_slot == 3'(i)) begin
          slot_state[i] <= SLOT_FILLING;
          slot_page[i] <= fill_page;
          slot_line[i] <= fill_line;
          slot_bad[i] <= 1'b0;
        end else if (fill_done && done_slot == 3'(i)) begin
          slot_state[i] <= SLOT_READY;
          slot_bad[i] <= done_bad;
        end else if (free_mask[i] && slot_state[i] == SLOT_READY) begin
          slot_state[i] <= SLOT_FREE;
        end
      end
    end
  end

  // write bus, registered once per group of four macros
  logic [1:0][GROUP_SLOTS-1:0] ram_we;
  logic [1:0][8:0] ram_waddr;
  logic [1:0][31:0] ram_wdata;

  for (genvar g = 0; g < 2; g++) begin : u_write
    vdv_ring_write #(
      .GROUP(g)
    ) u_bus (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .wr_en(wr_en),
      .wr_slot(wr_slot),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .ram_we(ram_we[g]),
      .ram_addr(ram_waddr[g]),
      .ram_data(ram_wdata[g])
    );
  end

  // macros; the read address comes straight from the tracker's registers
  logic [SLOTS-1:0][31:0] ram_rdata;

  for (genvar i = 0; i < SLOTS; i++) begin : u_ram
    vdv_line_ram u_line_ram (
      .clk(clk),
      .scan_en(scan_en),
      .we(ram_we[i / GROUP_SLOTS][i % GROUP_SLOTS]),
      .waddr(ram_waddr[i / GROUP_SLOTS]),
      .wdata(ram_wdata[i / GROUP_SLOTS]),
      .re(rd_en & rd_cs[i]),
      .raddr(rd_addr),
      .rdata(ram_rdata[i])
    );
  end

  // stream select, two cycles behind the read request
  logic [1:0] read_valid;
  logic [1:0][V_STREAMS-1:0][2:0] read_select;
  logic select_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_select <= '0;
      stream_valid <= 1'b0;
    end else begin
      read_valid <= {read_valid[0], rd_en};
      read_select <= {read_select[0], rd_stream_slot};
      stream_valid <= read_valid[1];
    end
  end

  vdv_clock_gate u_select_gate (
    .clk(clk),
    .enable(read_valid[1]),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int s = 0; s < V_STREAMS; s++) begin
      stream_word[s] <= ram_rdata[read_select[1][s]];
    end
  end

endmodule
