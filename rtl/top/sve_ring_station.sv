// Management ring station

module sve_ring_station
  import sve_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // ring side of the crossing
  output logic        req,
  output logic [7:0]  req_command,
  output logic [7:0]  req_index,
  output logic [63:0] req_wdata,
  input  logic        ack,
  input  logic [1:0]  ack_status,
  input  logic [63:0] ack_rdata,
  input  logic        core_reset_n
);

  typedef enum logic [1:0] {
    RECEIVE_IDLE,
    RECEIVE_BYPASS,
    RECEIVE_BUFFER,
    RECEIVE_LOCAL
  } receive_state_t;

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_WAIT,
    HANDSHAKE_REQUEST
  } handshake_state_t;

  localparam logic [3:0] LAST_RESPONSE_BYTE = 4'd11;

  logic [7:0]       in_data;
  logic             in_frame;
  logic             in_frame_previous;
  logic             frame_start;
  logic             for_station;
  receive_state_t   receive_state;
  logic [3:0]       byte_count;
  logic             capture;
  logic             byte_write;
  logic [7:0]       request_byte [1:11];
  logic [7:0]       source;
  logic             length_ok;
  logic             accept;

  logic             ack_sync;
  logic             core_ready;
  handshake_state_t handshake_state;
  logic             handshake_abort;
  logic             response_capture;
  logic             response_refused;
  logic             response_clk;
  logic [1:0]       response_status;
  logic [63:0]      response_rdata;
  logic             response_pending;
  logic             busy;

  logic             buffer_push;
  logic             buffer_pop;
  logic             buffer_valid;
  logic [8:0]       buffer_head;
  logic             output_idle;
  logic             response_start;
  logic             response_active;
  logic [3:0]       response_count;
  logic [7:0]       response_byte;
  logic             bypass_start;
  logic             bypass_active;
  logic             drain_start;
  logic             drain_active;
  logic             out_frame_next;
  logic [7:0]       out_data_next;

  // Register the ring input without reset, so that a frame that began during
  // reset is still seen as one and ignored to its end
  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    in_frame <= ring_in_frame;
    in_frame_previous <= in_frame;
  end

  assign frame_start = in_frame && !in_frame_previous;
  assign for_station = in_data == STATION;

  // Track each frame from its first byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_state <= RECEIVE_IDLE;
    end else begin
      case (receive_state)
        RECEIVE_IDLE: begin
          if (frame_start) begin
            if (for_station) begin
              receive_state <= RECEIVE_LOCAL;
            end else if (bypass_start) begin
              receive_state <= RECEIVE_BYPASS;
            end else begin
              receive_state <= RECEIVE_BUFFER;
            end
          end
        end
        default: begin
          if (!in_frame) begin
            receive_state <= RECEIVE_IDLE;
          end
        end
      endcase
    end
  end

  // Count bytes, and capture only frames that start while idle
  always_ff @(posedge clk) begin
    if (receive_state == RECEIVE_IDLE) begin
      byte_count <= 4'd1;
      capture <= !busy;
    end else if (byte_count != 4'd15) begin
      byte_count <= byte_count + 4'd1;
    end
  end

  // Hold the request bytes
  assign byte_write = (receive_state == RECEIVE_LOCAL) && in_frame && capture;

  for (genvar k = 1; k < 12; k++) begin : gen_request_byte
    logic gated_clk;

    sve_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (byte_write && (byte_count == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [7:0] held;

    always_ff @(posedge gated_clk) begin
      held <= in_data;
    end

    assign request_byte[k] = held;
  end

  assign source = request_byte[1];
  assign req_command = request_byte[2];
  assign req_index = request_byte[3];
  assign req_wdata = {request_byte[4], request_byte[5], request_byte[6], request_byte[7],
                      request_byte[8], request_byte[9], request_byte[10], request_byte[11]};

  // Accept a read of 4 bytes or a write of 12 at the end of the frame
  assign length_ok = req_command[7] ? (byte_count == 4'd12) : (byte_count == 4'd4);
  assign accept = (receive_state == RECEIVE_LOCAL) && !in_frame && capture && length_ok;

  // Synchronize the crossing. The ack synchronizer stays out of reset, so
  // that after a ring reset it shows the true level of ack at once.
  sve_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  sve_sync u_core_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_reset_n),
    .sync_out (core_ready)
  );

  // Abandon a handshake whose ack has not been seen once the core reset is
  // seen. The core must then find req low when its hold-off ends, so that a
  // request refused here is never served after the reset.
  assign handshake_abort = !core_ready
                         && ((handshake_state == HANDSHAKE_WAIT)
                          || ((handshake_state == HANDSHAKE_REQUEST) && !ack_sync));

  // Run the four-phase handshake, starting only once ack is seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_state <= HANDSHAKE_IDLE;
      req <= 1'b0;
    end else begin
      case (handshake_state)
        HANDSHAKE_IDLE: begin
          if (accept && core_ready) begin
            handshake_state <= HANDSHAKE_WAIT;
          end
        end
        HANDSHAKE_WAIT: begin
          if (handshake_abort) begin
            handshake_state <= HANDSHAKE_IDLE;
          end else if (!ack_sync) begin
            req <= 1'b1;
            handshake_state <= HANDSHAKE_REQUEST;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (ack_sync || handshake_abort) begin
            req <= 1'b0;
            handshake_state <= HANDSHAKE_IDLE;
          end
        end
        default: begin
          handshake_state <= HANDSHAKE_IDLE;
        end
      endcase
    end
  end

  // Take the response, or refuse while the core is in reset
  assign response_capture = ((handshake_state == HANDSHAKE_REQUEST) && ack_sync)
                          || handshake_abort || (accept && !core_ready);
  assign response_refused = !core_ready;

  sve_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_capture),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (response_refused) begin
      response_status <= STATUS_NOT_READY[1:0];
      response_rdata <= 64'd0;
    end else begin
      response_status <= ack_status;
      response_rdata <= ack_rdata;
    end
  end

  // Stay busy until the response has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (response_active && (response_count == LAST_RESPONSE_BYTE)) begin
        busy <= 1'b0;
      end
      if (response_capture) begin
        response_pending <= 1'b1;
      end else if (response_start) begin
        response_pending <= 1'b0;
      end
    end
  end

  // Buffer passing frames, first bytes marked
  sve_fifo #(
    .WIDTH (9),
    .DEPTH (32)
  ) u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (buffer_push),
    .push_data   ({receive_state == RECEIVE_IDLE, in_data}),
    .pop         (buffer_pop),
    .head_valid  (buffer_valid),
    .head_select (1'b1),
    .head_data   (buffer_head)
  );

  // Start something on the output only after an idle cycle there. A response
  // goes first, then buffered frames, then a frame passing straight through.
  assign bypass_active = receive_state == RECEIVE_BYPASS;
  assign output_idle = !bypass_active && !drain_active && !response_active && !ring_out_frame;
  assign response_start = response_pending && output_idle && !buffer_valid;
  assign bypass_start = (receive_state == RECEIVE_IDLE) && frame_start && !for_station
                      && output_idle && !buffer_valid && !response_start;
  assign drain_start = output_idle && buffer_valid;

  assign buffer_push = ((receive_state == RECEIVE_IDLE) && frame_start && !for_station && !bypass_start)
                     || ((receive_state == RECEIVE_BUFFER) && in_frame);

  // Drain one buffered frame at a time
  assign buffer_pop = drain_start || (drain_active && buffer_valid && !buffer_head[8]);

  // Send the response bytes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_active <= 1'b0;
      drain_active <= 1'b0;
    end else begin
      if (response_start) begin
        response_active <= 1'b1;
      end else if (response_active && (response_count == LAST_RESPONSE_BYTE)) begin
        response_active <= 1'b0;
      end
      drain_active <= buffer_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (response_start) begin
      response_count <= 4'd1;
    end else if (response_active) begin
      response_count <= response_count + 4'd1;
    end
  end

  always_comb begin
    case (response_active ? response_count : 4'd0)
      4'd0: response_byte = source;
      4'd1: response_byte = STATION;
      4'd2: response_byte = {6'd0, response_status};
      4'd3: response_byte = req_index;
      4'd4: response_byte = response_rdata[63:56];
      4'd5: response_byte = response_rdata[55:48];
      4'd6: response_byte = response_rdata[47:40];
      4'd7: response_byte = response_rdata[39:32];
      4'd8: response_byte = response_rdata[31:24];
      4'd9: response_byte = response_rdata[23:16];
      4'd10: response_byte = response_rdata[15:8];
      default: response_byte = response_rdata[7:0];
    endcase
  end

  // Choose the output byte
  always_comb begin
    out_frame_next = 1'b1;
    out_data_next = 8'd0;
    if (response_start || response_active) begin
      out_data_next = response_byte;
    end else if (buffer_pop) begin
      out_data_next = buffer_head[7:0];
    end else if (bypass_start || (bypass_active && in_frame)) begin
      out_data_next = in_data;
    end else begin
      out_frame_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= out_frame_next;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_data_next;
  end

endmodule
