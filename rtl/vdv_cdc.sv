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
    next_arm: 1'b0
  };

  // handshake toggles
  logic apply_toggle;
  logic apply_ack;
  logic status_toggle;
  logic status_ack;

  // held copies, stable from a toggle until its acknowledge returns
  config_t cfg_held;
  status_t status_held;

  // fabric side, apply request
  logic apply_ack_fabric;
  logic apply_ack_fabric_prev;
  logic core_quiet;
  logic apply_busy;
  logic apply_ack_stable;
  logic held_clk;

  vdv_sync u_apply_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(apply_ack),
    .q(apply_ack_fabric)
  );

  assign apply_take = apply_req & ~apply_busy & ~core_in_reset;
  assign apply_ack_stable = (apply_ack_fabric == apply_ack_fabric_prev) & core_quiet & ~core_in_reset;
  assign apply_done = apply_busy & apply_ack_stable & (apply_ack_fabric == apply_toggle);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      apply_ack_fabric_prev <= 1'b0;
      core_quiet <= 1'b0;
      apply_toggle <= 1'b0;
      apply_busy <= 1'b0;
    end else begin
      apply_ack_fabric_prev <= apply_ack_fabric;
      core_quiet <= ~core_in_reset;
      if (core_in_reset) begin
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
  logic apply_toggle_core_prev;
  logic fabric_quiet;
  logic apply_load;
  logic apply_staged;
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

  assign apply_load = (apply_toggle_core != apply_ack) & (apply_toggle_core == apply_toggle_core_prev) & fabric_quiet & ~fabric_in_reset & ~apply_staged;
  assign apply_commit = apply_staged & ~fabric_in_reset;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apply_toggle_core_prev <= 1'b0;
      fabric_quiet <= 1'b0;
      apply_staged <= 1'b0;
      apply_ack <= 1'b0;
      cfg_commit <= 1'b0;
      configured <= 1'b0;
    end else begin
      apply_toggle_core_prev <= apply_toggle_core;
      fabric_quiet <= ~fabric_in_reset;
      apply_staged <= apply_load;
      cfg_commit <= apply_commit;
      if (fabric_in_reset) begin
        apply_ack <= 1'b0;
      end else if (apply_commit) begin
        apply_ack <= apply_toggle_core;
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

  // a fabric reset between load and commit leaves the shadow untouched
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
  logic status_ack_core_prev;
  logic status_capture;
  logic status_held_clk;

  vdv_sync u_status_ack_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(status_ack),
    .q(status_ack_core)
  );

  assign status_capture = (status_ack_core == status_toggle) & (status_ack_core == status_ack_core_prev) & fabric_quiet & ~fabric_in_reset;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_ack_core_prev <= 1'b0;
      status_toggle <= 1'b0;
    end else begin
      status_ack_core_prev <= status_ack_core;
      if (fabric_in_reset) begin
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
  logic status_toggle_fabric_prev;
  logic status_load;
  logic status_staged;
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

  assign status_load = (status_toggle_fabric != status_ack) & (status_toggle_fabric == status_toggle_fabric_prev) & core_quiet & ~core_in_reset & ~status_staged;
  assign status_commit = status_staged & ~core_in_reset;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_toggle_fabric_prev <= 1'b0;
      status_staged <= 1'b0;
      status_ack <= 1'b0;
      status_fresh <= 1'b0;
    end else begin
      status_toggle_fabric_prev <= status_toggle_fabric;
      status_staged <= status_load;
      status_fresh <= status_commit;
      if (core_in_reset) begin
        status_ack <= 1'b0;
      end else if (status_commit) begin
        status_ack <= status_toggle_fabric;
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
