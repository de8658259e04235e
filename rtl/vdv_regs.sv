module vdv_regs
  import vdv_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  input  logic core_in_reset,
  output config_t cfg,
  output logic apply_req,
  input  logic apply_take,
  input  logic apply_done,
  input  status_t status,
  input  logic status_fresh
);

  // register addresses, word index
  localparam logic [3:0] ADDR_CTRL = 4'h0;
  localparam logic [3:0] ADDR_COMMAND = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_NEXT_BASE = 4'h3;
  localparam logic [3:0] ADDR_CUR_BASE = 4'h4;
  localparam logic [3:0] ADDR_THRESHOLDS = 4'h5;
  localparam logic [3:0] ADDR_REG_INIT = 4'h6;
  localparam logic [3:0] ADDR_REG_NOW = 4'h7;
  localparam logic [3:0] ADDR_LINE_COUNTS = 4'h8;
  localparam logic [3:0] ADDR_REC_COUNTS = 4'h9;
  localparam logic [3:0] ADDR_PAGE_COUNTS = 4'hA;
  localparam logic [3:0] ADDR_NEXT_PAGE = 4'hB;
  localparam logic [3:0] ADDR_TONE0 = 4'hC;
  localparam logic [3:0] ADDR_TONE1 = 4'hD;
  localparam logic [3:0] ADDR_TONE2 = 4'hE;
  localparam logic [3:0] ADDR_TONE3 = 4'hF;

  // core reset, seen through a synchronizer
  // it resets to "running", so a fabric reset alone neither disarms a base written at once nor asks for an apply
  logic core_in_reset_synced;

  vdv_sync u_core_flag_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_in_reset),
    .q(core_in_reset_synced)
  );

  // address phase
  logic transfer;
  logic bad_transfer;
  logic good_transfer;

  // htrans[0] only tells NONSEQ from SEQ and IDLE from BUSY, which this slave treats alike
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign bad_transfer = transfer & ((ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00));
  assign good_transfer = transfer & ~bad_transfer;

  logic data_valid;
  logic data_write;
  logic data_mapped;
  logic [3:0] data_addr;
  logic error_first;
  logic error_second;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_mapped <= 1'b0;
      data_addr <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid <= good_transfer;
      error_first <= bad_transfer;
      error_second <= error_first;
      if (good_transfer) begin
        data_write <= ahb_hwrite;
        data_mapped <= (ahb_haddr[11:6] == 6'd0);
        data_addr <= ahb_haddr[5:2];
      end
    end
  end

  // two-cycle error response
  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;

  // data phase writes
  logic write_ctrl;
  logic write_command;
  logic write_status;
  logic write_next_base;
  logic write_next_page;
  logic write_thresholds;
  logic write_reg_init;
  logic [3:0] write_tone;
  logic write_any;

  assign write_any = data_valid & data_write & data_mapped;
  assign write_ctrl = write_any & (data_addr == ADDR_CTRL);
  assign write_command = write_any & (data_addr == ADDR_COMMAND);
  assign write_status = write_any & (data_addr == ADDR_STATUS);
  assign write_next_base = write_any & (data_addr == ADDR_NEXT_BASE);
  assign write_next_page = write_any & (data_addr == ADDR_NEXT_PAGE);
  assign write_thresholds = write_any & (data_addr == ADDR_THRESHOLDS);
  assign write_reg_init = write_any & (data_addr == ADDR_REG_INIT);
  assign write_tone[0] = write_any & (data_addr == ADDR_TONE0);
  assign write_tone[1] = write_any & (data_addr == ADDR_TONE1);
  assign write_tone[2] = write_any & (data_addr == ADDR_TONE2);
  assign write_tone[3] = write_any & (data_addr == ADDR_TONE3);

  // configuration registers
  logic take_carried_arm;
  logic base_written_since_take;
  logic [7:0] next_page;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg.enable <= 1'b0;
      cfg.track <= 1'b0;
      cfg.missing <= 8'h40;
      cfg.extra <= 8'h40;
      cfg.tile <= 10'h010;
      cfg.v0 <= 8'h00;
      cfg.h0 <= 8'h00;
      cfg.v_limit <= 7'h08;
      cfg.h_limit <= 7'h10;
      cfg.tone <= 128'h00112233_44556677_8899aabb_ccddeeff;
      cfg.next_base <= '0;
      cfg.next_page <= 8'h00;
      cfg.next_arm <= 1'b0;
      next_page <= 8'h00;
    end else begin
      if (write_ctrl) begin
        cfg.enable <= ahb_hwdata[0];
        cfg.track <= ahb_hwdata[1];
      end
      if (write_next_base) begin
        cfg.next_base <= ahb_hwdata[31:3];
        cfg.next_page <= next_page;
      end

      // page numbers restart with the core
      if (core_in_reset_synced) begin
        next_page <= 8'h00;
      end else if (write_next_base) begin
        next_page <= next_page + 8'd1;
      end else if (write_next_page) begin
        next_page <= ahb_hwdata[7:0];
      end

      // a core reset disarms, even against a write in the same cycle
      if (core_in_reset_synced) begin
        cfg.next_arm <= 1'b0;
      end else if (write_next_base) begin
        cfg.next_arm <= 1'b1;
      end else if (apply_done & take_carried_arm & ~base_written_since_take) begin
        cfg.next_arm <= 1'b0;
      end
      if (write_thresholds) begin
        cfg.missing <= ahb_hwdata[7:0];
        cfg.extra <= ahb_hwdata[15:8];
        cfg.tile <= ahb_hwdata[25:16];
      end
      if (write_reg_init) begin
        cfg.v0 <= ahb_hwdata[7:0];
        cfg.h0 <= ahb_hwdata[15:8];
        cfg.v_limit <= ahb_hwdata[22:16];
        cfg.h_limit <= ahb_hwdata[30:24];
      end
      for (int k = 0; k < 4; k++) begin
        if (write_tone[k]) begin
          cfg.tone[32*k +: 32] <= ahb_hwdata;
        end
      end
    end
  end

  // apply requests
  logic core_reset_seen;
  logic apply_busy;
  logic [1:0] arm_delivery_wait;
  logic apply_asked;

  assign apply_asked = (write_command & ahb_hwdata[0]) | write_next_base | (core_reset_seen & ~core_in_reset_synced);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_reset_seen <= 1'b0;
      apply_req <= 1'b0;
      apply_busy <= 1'b0;
    end else begin
      core_reset_seen <= core_in_reset_synced;

      // an apply that was in flight when the core went into reset is asked for again
      if (apply_asked | (core_in_reset_synced & apply_busy)) begin
        apply_req <= 1'b1;
      end else if (apply_take) begin
        apply_req <= 1'b0;
      end

      if (core_in_reset_synced) begin
        apply_busy <= 1'b0;
      end else if (apply_take) begin
        apply_busy <= 1'b1;
      end else if (apply_done) begin
        apply_busy <= 1'b0;
      end
    end
  end

  // armed next base
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      take_carried_arm <= 1'b0;
      base_written_since_take <= 1'b0;
      arm_delivery_wait <= '0;
    end else begin
      if (apply_take) begin
        take_carried_arm <= cfg.next_arm;
      end

      if (write_next_base) begin
        base_written_since_take <= 1'b1;
      end else if (apply_take) begin
        base_written_since_take <= 1'b0;
      end

      // the snapshot in flight at apply_done may predate the commit, so NEXT_ARMED waits for two more
      if (core_in_reset_synced) begin
        arm_delivery_wait <= '0;
      end else if (apply_done & take_carried_arm) begin
        arm_delivery_wait <= 2'd2;
      end else if (status_fresh & (arm_delivery_wait != 2'd0)) begin
        arm_delivery_wait <= arm_delivery_wait - 2'd1;
      end
    end
  end

  // status bits from the snapshot
  logic next_taken;
  logic axi_error;
  logic next_discarded;
  logic record_dropped;
  logic baseline_valid;
  logic [1:0] last_taken_count;
  logic [15:0] last_axi_errors;
  logic [1:0] last_discard_count;
  logic [15:0] last_rec_dropped;
  logic taken_changed;
  logic errors_changed;
  logic discards_changed;
  logic drops_changed;
  logic write_clear_taken;
  logic write_clear_error;
  logic write_clear_discarded;
  logic write_clear_dropped;

  assign taken_changed = status_fresh & baseline_valid & (status.taken_count != last_taken_count);
  assign errors_changed = status_fresh & baseline_valid & (status.axi_errors != last_axi_errors);
  assign discards_changed = status_fresh & baseline_valid & (status.discard_count != last_discard_count);
  assign drops_changed = status_fresh & baseline_valid & (status.rec_dropped != last_rec_dropped);
  assign write_clear_taken = write_status & ahb_hwdata[0];
  assign write_clear_error = write_status & ahb_hwdata[1];
  assign write_clear_discarded = write_status & ahb_hwdata[5];
  assign write_clear_dropped = write_status & ahb_hwdata[6];

  // the core's counters restart from 0, so a core reset gives a known baseline and a fabric reset does not
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      baseline_valid <= 1'b0;
      last_taken_count <= '0;
      last_axi_errors <= '0;
      last_discard_count <= '0;
      last_rec_dropped <= '0;
      next_taken <= 1'b0;
      axi_error <= 1'b0;
      next_discarded <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      if (core_in_reset_synced) begin
        baseline_valid <= 1'b1;
        last_taken_count <= '0;
        last_axi_errors <= '0;
        last_discard_count <= '0;
        last_rec_dropped <= '0;
      end else if (status_fresh) begin
        baseline_valid <= 1'b1;
        last_taken_count <= status.taken_count;
        last_axi_errors <= status.axi_errors;
        last_discard_count <= status.discard_count;
        last_rec_dropped <= status.rec_dropped;
      end

      if (taken_changed) begin
        next_taken <= 1'b1;
      end else if (write_clear_taken) begin
        next_taken <= 1'b0;
      end

      if (errors_changed) begin
        axi_error <= 1'b1;
      end else if (write_clear_error) begin
        axi_error <= 1'b0;
      end

      if (discards_changed) begin
        next_discarded <= 1'b1;
      end else if (write_clear_discarded) begin
        next_discarded <= 1'b0;
      end

      if (drops_changed) begin
        record_dropped <= 1'b1;
      end else if (write_clear_dropped) begin
        record_dropped <= 1'b0;
      end
    end
  end

  // a snapshot taken before a core reset can still be held here, so it stays hidden until the first one after
  logic snapshot_valid;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_valid <= 1'b0;
    end else if (core_in_reset_synced) begin
      snapshot_valid <= 1'b0;
    end else if (status_fresh) begin
      snapshot_valid <= 1'b1;
    end
  end

  // read data
  logic snapshot_read;
  logic next_armed;
  logic [31:0] register_word;
  logic [31:0] snapshot_word;

  assign next_armed = cfg.next_arm | (arm_delivery_wait != 2'd0) | (status.next_valid & snapshot_valid & ~core_in_reset_synced);

  always_comb begin
    register_word = '0;
    snapshot_word = '0;
    snapshot_read = 1'b0;
    case (data_addr)
      ADDR_CTRL: begin
        register_word[1:0] = {cfg.track, cfg.enable};
      end
      ADDR_COMMAND: begin
        register_word[1:0] = {next_armed, apply_req | apply_busy};
      end
      ADDR_STATUS: begin
        register_word[2:0] = {core_in_reset_synced, axi_error, next_taken};
        register_word[6:5] = {record_dropped, next_discarded};
        snapshot_word[4:3] = {status.page_active, status.configured};
        snapshot_read = 1'b1;
      end
      ADDR_NEXT_BASE: begin
        register_word[31:3] = cfg.next_base;
      end
      ADDR_CUR_BASE: begin
        snapshot_word[31:3] = status.cur_base;
        snapshot_read = 1'b1;
      end
      ADDR_THRESHOLDS: begin
        register_word[25:0] = {cfg.tile, cfg.extra, cfg.missing};
      end
      ADDR_REG_INIT: begin
        register_word[30:0] = {cfg.h_limit, 1'b0, cfg.v_limit, cfg.h0, cfg.v0};
      end
      ADDR_REG_NOW: begin
        snapshot_word = {status.line, status.h, status.v};
        snapshot_read = 1'b1;
      end
      ADDR_LINE_COUNTS: begin
        snapshot_word = {status.line_errors, status.underruns};
        snapshot_read = 1'b1;
      end
      ADDR_REC_COUNTS: begin
        snapshot_word = {status.rec_dropped, status.rec_sent};
        snapshot_read = 1'b1;
      end
      ADDR_PAGE_COUNTS: begin
        snapshot_word = {status.axi_errors, status.pages};
        snapshot_read = 1'b1;
      end
      ADDR_NEXT_PAGE: begin
        register_word[7:0] = next_page;
      end
      ADDR_TONE0: begin
        register_word = cfg.tone[31:0];
      end
      ADDR_TONE1: begin
        register_word = cfg.tone[63:32];
      end
      ADDR_TONE2: begin
        register_word = cfg.tone[95:64];
      end
      ADDR_TONE3: begin
        register_word = cfg.tone[127:96];
      end
      default: begin
        register_word = '0;
      end
    endcase
  end

  assign ahb_hrdata = data_mapped ? (register_word | (snapshot_word & {32{snapshot_read & snapshot_valid & ~core_in_reset_synced}})) : 32'd0;

endmodule
