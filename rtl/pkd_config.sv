module pkd_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // frame from the ring
  input  logic         ring_reset_pin_n,
  input  logic         frame_request,
  input  logic [8:0]   frame_control,
  input  logic [127:0] frame_gain,
  input  logic [127:0] frame_offset,
  output logic         frame_acknowledge,
  output logic         ready,

  // live configuration
  output logic [127:0] gain,
  output logic [127:0] offset,
  output logic [1:0]   ratio_code,
  output logic [3:0]   phase,
  output logic         segment_mode,

  // acquisition control
  output logic         restarting,
  output logic         stop,
  output logic         env_clear,
  input  logic         env_idle,

  // clear handshake with clk_rd
  output logic         clear_request,
  input  logic         clear_acknowledge
);

  // env_idle is registered and lags the pyramid, so it is trusted only after
  // a few cycles of discard
  localparam int FLUSH_CYCLES = 4;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    REQUEST,
    RELEASE
  } restart_state_t;

  restart_state_t   state;
  logic             ring_running;
  logic             request_synced;
  logic [1:0]       request_delay;
  logic [4:0]       settle;
  logic             load;
  logic             restart_needed;
  logic             live_clock;
  logic             acknowledge_synced;
  logic [2:0]       flush_count;

  // ring reset and request chain
  pkd_sync #(
    .RESET_VALUE (1'b1)
  ) u_ring_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_reset_pin_n),
    .q     (ring_running)
  );

  pkd_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_request),
    .q     (request_synced)
  );

  // The request passes two more stages than the ring reset, so that a reset of
  // clk_ring clears the chain before its dropped toggle could look like a frame.
  // After a reset of clk_acq the seen copy follows the chain for five cycles
  // without loading, so no frame from before the reset is taken again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= '0;
      frame_acknowledge <= 1'b0;
      settle <= '0;
    end else begin
      settle <= {settle[3:0], 1'b1};
      if (!ring_running) begin
        request_delay <= '0;
        frame_acknowledge <= 1'b0;
      end else begin
        request_delay <= {request_delay[0], request_synced};
        frame_acknowledge <= request_delay[1];
      end
    end
  end

  assign ready = settle[4];
  assign load = ring_running && ready && (request_delay[1] != frame_acknowledge);

  // live configuration
  assign restart_needed = load
                       && ((frame_control[1:0] != ratio_code)
                        || (frame_control[5:2] != phase)
                        || (frame_control[6] != segment_mode)
                        || frame_control[7]);

  // The gate also opens in reset. A simulation that starts with the reset low
  // sees no falling edge, and these flops then take their defaults at a clock edge.
  pkd_clock_gate u_live_gate (
    .clk_in      (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .clk_out     (live_clock)
  );

  always_ff @(posedge live_clock or negedge rst_n) begin
    if (!rst_n) begin
      gain <= {16{8'd128}};
      offset <= '0;
      ratio_code <= 2'd3;
      phase <= '0;
      segment_mode <= 1'b0;
    end else begin
      gain <= frame_gain;
      offset <= frame_offset;
      ratio_code <= frame_control[1:0];
      phase <= frame_control[5:2];
      segment_mode <= frame_control[6];
    end
  end

  // restart and stop
  pkd_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_acknowledge),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      flush_count <= '0;
      stop <= 1'b0;
      env_clear <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      stop <= load && frame_control[8] && !restart_needed;
      env_clear <= 1'b0;

      if (restart_needed) begin
        flush_count <= 3'(FLUSH_CYCLES - 1);
      end else if (flush_count != '0) begin
        flush_count <= flush_count - 3'd1;
      end

      // the counts are cleared in the cycle that drops the request
      if (env_clear) begin
        clear_request <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (restart_needed) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (flush_count == '0 && env_idle && !acknowledge_synced) begin
            state <= REQUEST;
            clear_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_synced) begin
            state <= RELEASE;
            env_clear <= 1'b1;
          end
        end
        RELEASE: begin
          if (!acknowledge_synced) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign restarting = state != IDLE;

endmodule
