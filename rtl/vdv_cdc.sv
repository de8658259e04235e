module vdv_cdc
  import vdv_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic core_in_reset,
  input  config_t cfg_fabric,
  input  logic apply_req,
  output logic apply_take,
  output logic apply_done,
  output status_t status_fabric,
  output logic status_fresh,

  input  logic clk,
  input  logic core_rst_n,
  input  logic fabric_in_reset,
  output config_t cfg_core,
  output logic cfg_commit,
  output logic configured,
  input  status_t status_core,

  input  logic scan_en
);

  localparam config_t CONFIG_RESET = '{
    enable: 1'b0,
    track: 1'b0,
    missing: 8'h40,
    extra: 8'h40,
    tile: 10'h010,
    v0: 8'h00,
    h0: 8'h00,
    v_limit: 7'h08,
    h_limit: 7'h10,
    tone: 128'h00112233_44556677_8899aabb_ccddeeff,
    next_base: '0,
    next_page: 8'h00,
    next_arm: 1'b0
  };

  // a peer flag can take four cycles through its synchronizer, so a toggle needs four equal samples
  // and a staged copy commits four cycles after its load, both later than the flag
  localparam int STABLE_HISTORY = 3;
  localparam int COMMIT_DELAY = 4;
  localparam int SETTLE_BITS = 4;

  // handshake toggles
  logic apply_toggle;
  logic apply_ack;
  logic status_toggle;
  logic status_ack;

  // held copies, stable from a toggle until its acknowledge returns
  config_t cfg_held;
  status_t status_held;

  // core reset as seen by the fabric
  // the synchronizer resets to "in reset", so after its own reset the fabric waits to see the core running
  logic core_out_of_reset;
  logic core_running;
  logic [SETTLE_BITS-1:0] core_settle;
  logic core_ready;

  assign core_out_of_reset = ~core_in_reset;

  vdv_sync u_core_flag_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_out_of_reset),
    .q(core_running)
  );

  // after any reset the handshakes stay idle 15 cycles longer, so that after a short reset of this side
  // the other side has seen it and cleared its toggles before a stale one could look like a request
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_settle <= '0;
    end else if (!core_running) begin
      core_settle <= '0;
    end else if (core_settle != '1) begin
      core_settle <= core_settle + 1'b1;
    end
  end

  assign core_ready = core_running & (core_settle == '1);

  // fabric reset as seen by the core
  logic fabric_out_of_reset;
  logic fabric_running;
  logic [SETTLE_BITS-1:0] fabric_settle;
  logic fabric_ready;

  assign fabric_out_of_reset = ~fabric_in_reset;

  vdv_sync u_fabric_flag_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(fabric_out_of_reset),
    .q(fabric_running)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fabric_settle <= '0;
    end else if (!fabric_running) begin
      fabric_settle <= '0;
    end else if (fabric_settle != '1) begin
      fabric_settle <= fabric_settle + 1'b1;
    end
  end

  assign fabric_ready = fabric_running & (fabric_settle == '1);

  // fabric side, apply request
  logic apply_ack_fabric;
  logic [STABLE_HISTORY-1:0] apply_ack_history;
  logic apply_busy;
  logic apply_ack_stable;
  logic held_clk;

  vdv_sync u_apply_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(apply_ack),
    .q(apply_ack_fabric)
  );

  assign apply_take = apply_req & ~apply_busy & core_ready;
  assign apply_ack_stable = (apply_ack_history == {STABLE_HISTORY{apply_ack_fabric}}) & core_ready;
  assign apply_done = apply_busy & apply_ack_stable & (apply_ack_fabric == apply_toggle);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      apply_ack_history <= '0;
      apply_toggle <= 1'b0;
      apply_busy <= 1'b0;
    end else begin
      apply_ack_history <= {apply_ack_history[STABLE_HISTORY-2:0], apply_ack_fabric};
      if (!core_ready) begin
        apply_toggle <= 1'b0;
        apply_busy <= 1'b0;
      end else if (apply_take) begin
        apply_toggle <= ~apply_toggle;
        apply_busy <= 1'b1;
      end else if (apply_done) begin
        apply_busy <= 1'b0;
      end
    end
  end

  vdv_clock_gate u_held_gate (
    .clk(hclk),
    .enable(apply_take),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    cfg_held <= cfg_fabric;
  end

  // core side, apply receive
  logic apply_toggle_core;
  logic [STABLE_HISTORY-1:0] apply_toggle_history;
  logic [COMMIT_DELAY-1:0] apply_staged;
  logic apply_load;
  logic apply_commit;
  logic staging_clk;
  logic shadow_clk;
  config_t cfg_staging;

  vdv_sync u_apply_req_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(apply_toggle),
    .q(apply_toggle_core)
  );

  assign apply_load = (apply_toggle_core != apply_ack) & (apply_toggle_history == {STABLE_HISTORY{apply_toggle_core}}) & fabric_ready & ~(|apply_staged);
  assign apply_commit = apply_staged[COMMIT_DELAY-1] & fabric_ready;

  // a staged copy is dropped if the fabric is seen in reset in any cycle up to its commit
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apply_toggle_history <= '0;
      apply_staged <= '0;
      apply_ack <= 1'b0;
      cfg_commit <= 1'b0;
      configured <= 1'b0;
    end else begin
      apply_toggle_history <= {apply_toggle_history[STABLE_HISTORY-2:0], apply_toggle_core};
      apply_staged <= {apply_staged[COMMIT_DELAY-2:0] & {(COMMIT_DELAY-1){fabric_ready}}, apply_load};
      cfg_commit <= apply_commit;
      if (!fabric_ready) begin
        apply_ack <= 1'b0;
      end else if (apply_commit) begin
        apply_ack <= ~apply_ack;
      end
      if (apply_commit) begin
        configured <= 1'b1;
      end
    end
  end

  vdv_clock_gate u_staging_gate (
    .clk(clk),
    .enable(apply_load),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    cfg_staging <= cfg_held;
  end

  vdv_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(apply_commit),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_core <= CONFIG_RESET;
    end else begin
      cfg_core <= cfg_staging;
    end
  end

  // core side, status snapshot
  logic status_ack_core;
  logic [STABLE_HISTORY-1:0] status_ack_history;
  logic status_capture;
  logic status_held_clk;

  vdv_sync u_status_ack_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(status_ack),
    .q(status_ack_core)
  );

  assign status_capture = (status_ack_core == status_toggle) & (status_ack_history == {STABLE_HISTORY{status_ack_core}}) & fabric_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_ack_history <= '0;
      status_toggle <= 1'b0;
    end else begin
      status_ack_history <= {status_ack_history[STABLE_HISTORY-2:0], status_ack_core};
      if (!fabric_ready) begin
        status_toggle <= 1'b0;
      end else if (status_capture) begin
        status_toggle <= ~status_toggle;
      end
    end
  end

  vdv_clock_gate u_status_held_gate (
    .clk(clk),
    .enable(status_capture),
    .test_enable(scan_en),
    .gated_clk(status_held_clk)
  );

  always_ff @(posedge status_held_clk) begin
    status_held <= status_core;
  end

  // fabric side, status receive
  logic status_toggle_fabric;
  logic [STABLE_HISTORY-1:0] status_toggle_history;
  logic [COMMIT_DELAY-1:0] status_staged;
  logic status_load;
  logic status_commit;
  logic status_staging_clk;
  logic status_shadow_clk;
  status_t status_staging;

  vdv_sync u_status_req_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(status_toggle),
    .q(status_toggle_fabric)
  );

  assign status_load = (status_toggle_fabric != status_ack) & (status_toggle_history == {STABLE_HISTORY{status_toggle_fabric}}) & core_ready & ~(|status_staged);
  assign status_commit = status_staged[COMMIT_DELAY-1] & core_ready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_toggle_history <= '0;
      status_staged <= '0;
      status_ack <= 1'b0;
      status_fresh <= 1'b0;
    end else begin
      status_toggle_history <= {status_toggle_history[STABLE_HISTORY-2:0], status_toggle_fabric};
      status_staged <= {status_staged[COMMIT_DELAY-2:0] & {(COMMIT_DELAY-1){core_ready}}, status_load};
      status_fresh <= status_commit;
      if (!core_ready) begin
        status_ack <= 1'b0;
      end else if (status_commit) begin
        status_ack <= ~status_ack;
      end
    end
  end

  vdv_clock_gate u_status_staging_gate (
    .clk(hclk),
    .enable(status_load),
    .test_enable(scan_en),
    .gated_clk(status_staging_clk)
  );

  always_ff @(posedge status_staging_clk) begin
    status_staging <= status_held;
  end

  vdv_clock_gate u_status_shadow_gate (
    .clk(hclk),
    .enable(status_commit),
    .test_enable(scan_en),
    .gated_clk(status_shadow_clk)
  );

  always_ff @(posedge status_shadow_clk or negedge hresetn) begin
    if (!hresetn) begin
      status_fabric <= '0;
    end else begin
      status_fabric <= status_staging;
    end
  end

endmodule
