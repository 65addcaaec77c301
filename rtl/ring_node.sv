// Register ring node
module ring_node (
  input  logic        clk,
  input  logic        rst,

  // Ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // Access handshake to the core, data held while the request is high
  output logic        access_req,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        core_in_reset
);

  localparam logic [7:0] CMD_READ       = 8'h01;
  localparam logic [7:0] CMD_WRITE      = 8'h02;
  localparam logic [7:0] RESP_MARK      = 8'hff;
  localparam logic [7:0] RESP_READ      = 8'h81;
  localparam logic [7:0] RESP_WRITE     = 8'h82;
  localparam logic [7:0] RESP_REFUSED   = 8'h8f;
  localparam int         FIFO_DEPTH     = 16;
  localparam int         RESPONSE_ROOM  = 6;
  localparam int         REFUSAL_DEPTH  = 2;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_REQUEST,
    LINK_RELEASE
  } link_state_t;

  // Input stages: the byte after the one being handled, and that byte
  logic        in_frame;
  logic [7:0]  in_data;
  logic        byte_frame;
  logic [7:0]  byte_data;
  logic [3:0]  byte_index;
  logic        byte_first;
  logic        next_is_request;
  logic        frame_taken;
  logic        take_byte;

  // Forwarded bytes
  logic        forward_valid;
  logic        forward_first;
  logic [7:0]  forward_data;
  logic [8:0]  fifo_store [FIFO_DEPTH];
  logic [3:0]  fifo_head;
  logic [3:0]  fifo_tail;
  logic [4:0]  fifo_count;
  logic        fifo_push;
  logic        head_valid;
  logic        head_first;
  logic [7:0]  head_data;
  logic        head_take;

  // Received request
  logic [7:0]  rx_command;
  logic [15:0] rx_addr;
  logic [31:0] rx_wdata;
  logic        rx_end;
  logic        rx_good;

  // Access to the core
  link_state_t link_state;
  logic        ack_seen;
  logic        core_reset_seen;
  logic [1:0]  ack_low_count;
  logic        node_busy;
  logic        access_start;
  logic        refuse;
  logic        result_valid;
  logic [7:0]  result_code;
  logic [31:0] result_data;

  // Refusals waiting to be sent
  logic [15:0] refusal_addr [REFUSAL_DEPTH];
  logic [1:0]  refusal_count;
  logic        refusal_push;
  logic        refusal_pop;

  // Response being sent
  logic        send_start;
  logic        sending;
  logic [2:0]  send_index;
  logic        send_long;
  logic [7:0]  send_code;
  logic [15:0] send_addr;
  logic [31:0] send_data;
  logic [7:0]  send_byte;

  // Register the ring input
  always_ff @(posedge clk) begin
    if (rst)
      in_frame <= 1'b0;
    else
      in_frame <= ring_in_frame;
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      byte_frame <= 1'b0;
    else
      byte_frame <= in_frame;
  end

  always_ff @(posedge clk) begin
    byte_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      byte_index <= '0;
    else if (!byte_frame)
      byte_index <= '0;
    else if (byte_index != 4'hf)
      byte_index <= byte_index + 4'd1;
  end

  assign byte_first = byte_frame && (byte_index == '0);

  // Classify a frame by its command byte, one stage behind the hop count
  assign next_is_request = in_frame && ((in_data == CMD_READ) || (in_data == CMD_WRITE));

  always_ff @(posedge clk) begin
    if (rst)
      frame_taken <= 1'b0;
    else if (byte_first)
      frame_taken <= next_is_request && (byte_data == 8'h00);
    else if (!byte_frame)
      frame_taken <= 1'b0;
  end

  assign take_byte = byte_first ? (next_is_request && (byte_data == 8'h00)) : frame_taken;

  // Forward other frames, a request with its hop count less one
  assign forward_valid = byte_frame && !take_byte;
  assign forward_first = byte_first;
  assign forward_data = (byte_first && next_is_request) ? byte_data - 8'd1 : byte_data;

  // Collect a request for this node
  always_ff @(posedge clk) begin
    if (byte_frame && frame_taken) begin
      case (byte_index)
        4'd1: rx_command      <= byte_data;
        4'd2: rx_addr[15:8]   <= byte_data;
        4'd3: rx_addr[7:0]    <= byte_data;
        4'd4: rx_wdata[31:24] <= byte_data;
        4'd5: rx_wdata[23:16] <= byte_data;
        4'd6: rx_wdata[15:8]  <= byte_data;
        4'd7: rx_wdata[7:0]   <= byte_data;
        default: ;
      endcase
    end
  end

  // Check its length when it ends, and drop it if wrong
  assign rx_end = frame_taken && !byte_frame;
  assign rx_good = rx_end &&
                   (((rx_command == CMD_READ) && (byte_index == 4'd4)) ||
                    ((rx_command == CMD_WRITE) && (byte_index == 4'd8)));

  // Synchronize the core side
  inv_sync u_ack_sync (
    .clk (clk),
    .d   (access_ack),
    .q   (ack_seen)
  );

  inv_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  // Start a new access only after the acknowledge has been low for a few
  // cycles. After a ring reset an access of the old frame may still be
  // running on the core side, and its acknowledge must pass first.
  always_ff @(posedge clk) begin
    if (rst || ack_seen)
      ack_low_count <= '0;
    else if (ack_low_count != 2'd3)
      ack_low_count <= ack_low_count + 2'd1;
  end

  assign node_busy = (link_state != LINK_IDLE) || result_valid || (ack_low_count != 2'd3);
  assign access_start = rx_good && !node_busy && !core_reset_seen;
  assign refuse = rx_good && (node_busy || core_reset_seen);

  // Hand the access to the core and wait for its acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      link_state   <= LINK_IDLE;
      access_req   <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      case (link_state)
        LINK_IDLE:
          if (access_start) begin
            link_state <= LINK_REQUEST;
            access_req <= 1'b1;
          end
        LINK_REQUEST:
          if (ack_seen || core_reset_seen) begin
            link_state   <= LINK_RELEASE;
            access_req   <= 1'b0;
            result_valid <= 1'b1;
          end
        default:
          if (!ack_seen)
            link_state <= LINK_IDLE;
      endcase
      if (send_start && (refusal_count == '0))
        result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= (rx_command == CMD_WRITE);
      access_addr  <= rx_addr;
      access_wdata <= rx_wdata;
    end
  end

  // Keep the result. A core reset before the acknowledge refuses the access.
  always_ff @(posedge clk) begin
    if ((link_state == LINK_REQUEST) && ack_seen) begin
      result_code <= access_write ? RESP_WRITE : RESP_READ;
      result_data <= access_rdata;
    end else if ((link_state == LINK_REQUEST) && core_reset_seen) begin
      result_code <= RESP_REFUSED;
    end
  end

  // Queue refusals. A request that finds the queue full gets no answer.
  assign refusal_push = refuse && (refusal_count != 2'(REFUSAL_DEPTH));
  assign refusal_pop = send_start && (refusal_count != '0);

  always_ff @(posedge clk) begin
    if (rst)
      refusal_count <= '0;
    else
      refusal_count <= refusal_count + 2'(refusal_push) - 2'(refusal_pop);
  end

  always_ff @(posedge clk) begin
    if (refusal_pop)
      refusal_addr[0] <= refusal_addr[1];
    if (refusal_push && (refusal_count == 2'd0 || (refusal_count == 2'd1 && refusal_pop)))
      refusal_addr[0] <= rx_addr;
    if (refusal_push && refusal_count == 2'd1 && !refusal_pop)
      refusal_addr[1] <= rx_addr;
  end

  // Pick the forwarded byte that leaves next
  assign head_valid = (fifo_count != '0) || forward_valid;
  assign head_first = (fifo_count != '0) ? fifo_store[fifo_head][8] : forward_first;
  assign head_data = (fifo_count != '0) ? fifo_store[fifo_head][7:0] : forward_data;

  // Send a response at a gap between forwarded frames, while the FIFO has
  // room for the bytes that arrive meanwhile
  assign send_start = !sending && ((refusal_count != '0) || result_valid) &&
                      !ring_out_frame && (!head_valid || head_first) &&
                      (fifo_count <= 5'(RESPONSE_ROOM));

  assign head_take = !sending && !send_start && head_valid &&
                     !(head_first && ring_out_frame);

  // Queue forwarded bytes that cannot leave at once
  assign fifo_push = forward_valid && !(head_take && (fifo_count == '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        fifo_tail <= fifo_tail + 4'd1;
      if (head_take && (fifo_count != '0))
        fifo_head <= fifo_head + 4'd1;
      fifo_count <= fifo_count + 5'(fifo_push) - 5'(head_take && (fifo_count != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push)
      fifo_store[fifo_tail] <= {forward_first, forward_data};
  end

  // Load the response, refusals first
  always_ff @(posedge clk) begin
    if (send_start) begin
      if (refusal_count != '0) begin
        send_code <= RESP_REFUSED;
        send_addr <= refusal_addr[0];
        send_long <= 1'b0;
      end else begin
        send_code <= result_code;
        send_addr <= access_addr;
        send_data <= result_data;
        send_long <= (result_code == RESP_READ);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sending    <= 1'b0;
      send_index <= '0;
    end else if (send_start) begin
      sending    <= 1'b1;
      send_index <= 3'd1;
    end else if (sending) begin
      send_index <= send_index + 3'd1;
      if ((send_index == 3'd3 && !send_long) || (send_index == 3'd7))
        sending <= 1'b0;
    end
  end

  always_comb begin
    case (send_index)
      3'd1:    send_byte = send_code;
      3'd2:    send_byte = send_addr[15:8];
      3'd3:    send_byte = send_addr[7:0];
      3'd4:    send_byte = send_data[31:24];
      3'd5:    send_byte = send_data[23:16];
      3'd6:    send_byte = send_data[15:8];
      3'd7:    send_byte = send_data[7:0];
      default: send_byte = RESP_MARK;
    endcase
  end

  // Drive the ring output
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= '0;
    end else if (send_start) begin
      ring_out_frame <= 1'b1;
      ring_out_data  <= RESP_MARK;
    end else if (sending) begin
      ring_out_frame <= 1'b1;
      ring_out_data  <= send_byte;
    end else if (head_take) begin
      ring_out_frame <= 1'b1;
      ring_out_data  <= head_data;
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= '0;
    end
  end

endmodule
