// APB register unit

module zenc_apb
  import zenc_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        core_reset_n,
  output logic        huf_enable,
  output logic        huf_repeat_enable,
  output logic        fse_enable,
  output logic        seq_repeat_enable,
  output logic [12:0] huf_min,
  output logic [31:0] depth_thresh,
  output logic [19:0] depth_level,
  input  logic        error_set,
  input  logic        block_emitted,
  input  logic        block_declined,
  input  logic [7:0]  last_ratio,
  output logic        config_loaded
);

  // Config transfer word: restart, clear toggle, level, thresholds, minimum, control
  localparam int CONFIG_BITS = 71;

  // Status transfer word: restart answer, copy request, clear toggle seen,
  // error, ratio, declined, emitted
  localparam int STATUS_BITS = 44;

  // APB domain
  logic                   ready_q;
  logic [31:0]            prdata_q;
  logic                   pslverr_q;
  logic [3:0]             ctrl_q;
  logic [12:0]            huf_min_q;
  logic [31:0]            depth_thresh_q;
  logic [19:0]            depth_level_q;
  logic                   clear_toggle_q;
  logic                   clear_pending_q;
  logic                   toggle_restart_q;
  logic                   copy_wanted_q;
  logic                   config_request_q;
  logic [CONFIG_BITS-1:0] config_transfer_q;
  logic [2:0]             apb_guard_q;
  logic                   status_ack_q;
  logic                   status_hold_q;
  logic                   status_load;
  logic                   status_error_q;
  logic                   status_toggle_q;
  logic                   error_visible;
  logic [7:0]             status_ratio_q;
  logic [15:0]            status_emitted_q;
  logic [15:0]            status_declined_q;
  logic                   config_ack_sync;
  logic                   status_request_sync;
  logic                   apb_guard_done;
  logic                   apb_access;
  logic                   apb_write;
  logic                   write_ctrl;
  logic                   write_huf_min;
  logic                   write_depth_thresh;
  logic                   write_depth_level;
  logic                   write_error_clear;
  logic                   bank_write;
  logic                   copy_start;
  logic                   status_capture;
  logic                   copy_pending;
  logic                   address_mapped;
  logic [31:0]            read_value;

  // Core domain
  logic [3:0]             shadow_ctrl_q;
  logic [12:0]            shadow_huf_min_q;
  logic [31:0]            shadow_depth_thresh_q;
  logic [19:0]            shadow_depth_level_q;
  logic                   config_ack_q;
  logic                   clear_base_q;
  logic                   clear_base_valid_q;
  logic                   config_loaded_q;
  logic                   error_q;
  logic [15:0]            emitted_q;
  logic [15:0]            declined_q;
  logic                   copy_request_q;
  logic                   status_resend_q;
  logic                   status_request_q;
  logic [STATUS_BITS-1:0] status_transfer_q;
  logic [5:0]             core_guard_q;
  logic                   config_request_sync;
  logic                   status_ack_sync;
  logic                   core_guard_done;
  logic                   config_capture;
  logic                   transfer_restart;
  logic                   transfer_toggle;
  logic                   toggle_expected;
  logic                   error_clear;
  logic [41:0]            status_now;
  logic                   status_changed;
  logic                   status_start;

  // Synchronize the handshakes
  zenc_sync #(.WIDTH(1)) u_sync_config_ack (
    .clk      (apb_pclk),
    .async_in (config_ack_q),
    .sync_out (config_ack_sync)
  );

  zenc_sync #(.WIDTH(1)) u_sync_status_request (
    .clk      (apb_pclk),
    .async_in (status_request_q),
    .sync_out (status_request_sync)
  );

  zenc_sync #(.WIDTH(1)) u_sync_config_request (
    .clk      (clk),
    .async_in (config_request_q),
    .sync_out (config_request_sync)
  );

  zenc_sync #(.WIDTH(1)) u_sync_status_ack (
    .clk      (clk),
    .async_in (status_ack_q),
    .sync_out (status_ack_sync)
  );

  // Hold off both handshakes after a reset
  // A request cut short by a reset can still reach the other side a few of
  // its cycles later, so each side waits out that time before it starts or
  // accepts a transfer: 7 APB cycles here, 63 core cycles below.
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      apb_guard_q <= '0;
    end else if (!apb_guard_done) begin
      apb_guard_q <= apb_guard_q + 3'd1;
    end
  end

  assign apb_guard_done = &apb_guard_q;

  // Decode completed writes
  assign apb_access = apb_psel && apb_penable && ready_q;
  assign apb_write = apb_access && apb_pwrite;
  assign write_ctrl = apb_write && apb_paddr == APB_CTRL_OFFSET;
  assign write_huf_min = apb_write && apb_paddr == APB_HUF_MIN_OFFSET;
  assign write_depth_thresh = apb_write && apb_paddr == APB_DEPTH_THRESH_OFFSET;
  assign write_depth_level = apb_write && apb_paddr == APB_DEPTH_LEVEL_OFFSET;
  assign write_error_clear = apb_write && apb_paddr == APB_STATUS_OFFSET && apb_pwdata[0];
  assign bank_write = write_ctrl || write_huf_min || write_depth_thresh || write_depth_level || write_error_clear;

  // Write the config bank
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      ctrl_q <= APB_CTRL_RESET;
      huf_min_q <= APB_HUF_MIN_RESET;
      depth_thresh_q <= APB_DEPTH_THRESH_RESET;
      depth_level_q <= APB_DEPTH_LEVEL_RESET;
    end else begin
      if (write_ctrl) begin
        ctrl_q <= apb_pwdata[3:0];
      end
      if (write_huf_min) begin
        huf_min_q <= apb_pwdata[12:0];
      end
      if (write_depth_thresh) begin
        depth_thresh_q <= apb_pwdata;
      end
      if (write_depth_level) begin
        depth_level_q <= apb_pwdata[19:0];
      end
    end
  end

  // Start a copy when the handshake is idle
  assign copy_start = copy_wanted_q && !config_request_q && !config_ack_sync && apb_guard_done;

  // Queue a copy on reset, on a bank write and on the core's request
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      copy_wanted_q <= 1'b1;
    end else if (bank_write || (status_capture && status_transfer_q[42])) begin
      copy_wanted_q <= 1'b1;
    end else if (copy_start) begin
      copy_wanted_q <= 1'b0;
    end
  end

  // Hold a write of 1 to STATUS bit 0 until a copy starts
  // The copy that starts next flips the clear toggle and carries it, so
  // every such write reaches the core, however many fall before that copy.
  // A write in the cycle of a copy start waits for the copy that it queues.
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      clear_pending_q <= 1'b0;
    end else if (write_error_clear) begin
      clear_pending_q <= 1'b1;
    end else if (copy_start) begin
      clear_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      clear_toggle_q <= 1'b0;
    end else if (copy_start && clear_pending_q) begin
      clear_toggle_q <= !clear_toggle_q;
    end
  end

  // Mark the first copy after reset, whose toggle restarts from zero
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      toggle_restart_q <= 1'b1;
    end else if (copy_start) begin
      toggle_restart_q <= 1'b0;
    end
  end

  // Load the transfer register
  // It has no reset, so it holds still while a request that a reset cut
  // short is still being taken by the core.
  always_ff @(posedge apb_pclk) begin
    if (copy_start) begin
      config_transfer_q <= {toggle_restart_q, clear_toggle_q ^ clear_pending_q, depth_level_q, depth_thresh_q, huf_min_q, ctrl_q};
    end
  end

  // Request until acknowledged
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      config_request_q <= 1'b0;
    end else if (copy_start) begin
      config_request_q <= 1'b1;
    end else if (config_ack_sync) begin
      config_request_q <= 1'b0;
    end
  end

  // Take the core status when its request is seen
  assign status_capture = status_request_sync && !status_ack_q && apb_guard_done;

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      status_ack_q <= 1'b0;
    end else if (status_capture) begin
      status_ack_q <= 1'b1;
    end else if (!status_request_sync) begin
      status_ack_q <= 1'b0;
    end
  end

  // Load no status copy after an APB reset until the one that answers the
  // first config copy, which carries the clear toggle that this side restarted:
  // a copy sent before it holds the core's older toggle and would hide its error
  assign status_load = status_capture && (!status_hold_q || (status_transfer_q[43] && !toggle_restart_q));

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      status_hold_q <= 1'b1;
    end else if (status_load) begin
      status_hold_q <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      status_error_q <= 1'b0;
      status_toggle_q <= 1'b0;
      status_ratio_q <= '0;
      status_declined_q <= '0;
      status_emitted_q <= '0;
    end else if (status_load) begin
      status_toggle_q <= status_transfer_q[41];
      status_error_q <= status_transfer_q[40];
      status_ratio_q <= status_transfer_q[39:32];
      status_declined_q <= status_transfer_q[31:16];
      status_emitted_q <= status_transfer_q[15:0];
    end
  end

  // Select the read value
  // A cleared error reads 0 at once: while a clear waits for its copy, and
  // while the status copy holds an older clear toggle than the last one sent,
  // the error is not shown.
  // After an APB reset the copy counts as pending until its answer is loaded.
  assign copy_pending = copy_wanted_q || config_request_q || status_hold_q;
  assign error_visible = status_error_q && status_toggle_q == clear_toggle_q && !clear_pending_q;

  always_comb begin
    address_mapped = 1'b1;
    read_value = '0;
    case (apb_paddr)
      APB_ID_OFFSET: read_value = APB_ID_VALUE;
      APB_CTRL_OFFSET: read_value[3:0] = ctrl_q;
      APB_HUF_MIN_OFFSET: read_value[12:0] = huf_min_q;
      APB_DEPTH_THRESH_OFFSET: read_value = depth_thresh_q;
      APB_DEPTH_LEVEL_OFFSET: read_value[19:0] = depth_level_q;
      APB_STATUS_OFFSET: read_value = {16'h0000, status_ratio_q, 6'b000000, copy_pending, error_visible};
      APB_BLOCKS_OFFSET: read_value = {status_declined_q, status_emitted_q};
      default: address_mapped = 1'b0;
    endcase
  end

  // Register the response
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      ready_q <= 1'b0;
      prdata_q <= '0;
      pslverr_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      prdata_q <= (apb_psel && !apb_pwrite) ? read_value : '0;
      pslverr_q <= apb_psel && !address_mapped;
    end
  end

  // Drop ready from the moment the reset port falls
  assign apb_pready = ready_q && apb_presetn;
  assign apb_prdata = prdata_q;
  assign apb_pslverr = pslverr_q;

  // Count the core guard
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_guard_q <= '0;
    end else if (!core_guard_done) begin
      core_guard_q <= core_guard_q + 6'd1;
    end
  end

  assign core_guard_done = &core_guard_q;

  // Take the config copy when its request is seen
  assign config_capture = config_request_sync && !config_ack_q && core_guard_done;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      config_ack_q <= 1'b0;
    end else if (config_capture) begin
      config_ack_q <= 1'b1;
    end else if (!config_request_sync) begin
      config_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      shadow_ctrl_q <= APB_CTRL_RESET;
      shadow_huf_min_q <= APB_HUF_MIN_RESET;
      shadow_depth_thresh_q <= APB_DEPTH_THRESH_RESET;
      shadow_depth_level_q <= APB_DEPTH_LEVEL_RESET;
    end else if (config_capture) begin
      shadow_ctrl_q <= config_transfer_q[3:0];
      shadow_huf_min_q <= config_transfer_q[16:4];
      shadow_depth_thresh_q <= config_transfer_q[48:17];
      shadow_depth_level_q <= config_transfer_q[68:49];
    end
  end

  assign huf_enable = shadow_ctrl_q[0];
  assign huf_repeat_enable = shadow_ctrl_q[1];
  assign fse_enable = shadow_ctrl_q[2];
  assign seq_repeat_enable = shadow_ctrl_q[3];
  assign huf_min = shadow_huf_min_q;
  assign depth_thresh = shadow_depth_thresh_q;
  assign depth_level = shadow_depth_level_q;

  // Compare the clear toggle with the last one seen
  // The first copy after a core reset only sets the reference. The first
  // copy after an APB reset is compared with zero, the toggle's reset value.
  assign transfer_restart = config_transfer_q[70];
  assign transfer_toggle = config_transfer_q[69];
  assign toggle_expected = transfer_restart ? 1'b0 : clear_base_q;
  assign error_clear = config_capture && (transfer_restart || clear_base_valid_q) && transfer_toggle != toggle_expected;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      clear_base_q <= 1'b0;
      clear_base_valid_q <= 1'b0;
    end else if (config_capture) begin
      clear_base_q <= transfer_toggle;
      clear_base_valid_q <= 1'b1;
    end
  end

  // Tell the core when the first copy after its reset has been taken
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      config_loaded_q <= 1'b0;
    end else if (config_capture) begin
      config_loaded_q <= 1'b1;
    end
  end

  assign config_loaded = config_loaded_q;

  // Keep the sticky error
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      error_q <= 1'b0;
    end else if (error_set) begin
      error_q <= 1'b1;
    end else if (error_clear) begin
      error_q <= 1'b0;
    end
  end

  // Count emitted and declined blocks
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      emitted_q <= '0;
      declined_q <= '0;
    end else begin
      if (block_emitted) begin
        emitted_q <= emitted_q + 16'd1;
      end
      if (block_declined) begin
        declined_q <= declined_q + 16'd1;
      end
    end
  end

  // Send the status when it changes
  assign status_now = {clear_base_q, error_q, last_ratio, declined_q, emitted_q};
  assign status_changed = status_now != status_transfer_q[41:0];
  assign status_start = !status_request_q && !status_ack_sync && core_guard_done && (copy_request_q || status_resend_q || status_changed);

  // Ask for a fresh copy after a core reset
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      copy_request_q <= 1'b1;
    end else if (status_start) begin
      copy_request_q <= 1'b0;
    end
  end

  // Resend the status after an APB reset, which cleared its copy
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      status_resend_q <= 1'b0;
    end else if (config_capture && transfer_restart) begin
      status_resend_q <= 1'b1;
    end else if (status_start) begin
      status_resend_q <= 1'b0;
    end
  end

  // Load the status transfer register
  // Like the config transfer register, it has no reset.
  always_ff @(posedge clk) begin
    if (status_start) begin
      status_transfer_q <= {status_resend_q, copy_request_q, status_now};
    end
  end

  // Request until acknowledged
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      status_request_q <= 1'b0;
    end else if (status_start) begin
      status_request_q <= 1'b1;
    end else if (status_ack_sync) begin
      status_request_q <= 1'b0;
    end
  end

endmodule
