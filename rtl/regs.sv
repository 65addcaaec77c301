// Register block
module regs
  import inv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Ring access handshake, data held while the request is high
  input  logic        ring_access_req,
  input  logic        ring_access_write,
  input  logic [15:0] ring_access_addr,
  input  logic [31:0] ring_access_wdata,
  output logic        ring_access_ack,
  output logic [31:0] ring_access_rdata,
  output logic        core_in_reset,

  // Configuration
  output logic        windows_ready,
  output logic [15:0] cfg_timeout_interval,
  output logic [15:0] cfg_quiet_interval,
  output logic [15:0] cfg_function_id,

  // Window staging and commit
  output logic        commit_valid,
  output logic [4:0]  commit_port,
  output logic [1:0]  commit_window,
  output logic [43:0] stage_base,
  output logic [43:0] stage_limit,
  output logic        stage_enable,

  // Status
  input  logic        quiet_active,
  input  logic        tb_in_reset,
  input  logic        fifo_empty,
  input  logic        tags_idle,

  // Events
  input  logic        event_request,
  input  logic        event_malformed,
  input  inv_events_t events,
  input  logic        log_valid,
  input  inv_log_t    log_entry
);

  // Register addresses
  localparam logic [15:0] ADDR_ID               = 16'h0000;
  localparam logic [15:0] ADDR_CTRL             = 16'h0001;
  localparam logic [15:0] ADDR_STATUS           = 16'h0002;
  localparam logic [15:0] ADDR_TIMEOUT_INTERVAL = 16'h0003;
  localparam logic [15:0] ADDR_QUIET_INTERVAL   = 16'h0004;
  localparam logic [15:0] ADDR_FUNCTION_ID      = 16'h0005;
  localparam logic [15:0] ADDR_WIN_BASE_LO      = 16'h0008;
  localparam logic [15:0] ADDR_WIN_BASE_HI      = 16'h0009;
  localparam logic [15:0] ADDR_WIN_LIMIT_LO     = 16'h000a;
  localparam logic [15:0] ADDR_WIN_LIMIT_HI     = 16'h000b;
  localparam logic [15:0] ADDR_WIN_ENABLE       = 16'h000c;
  localparam logic [15:0] ADDR_WIN_COMMIT       = 16'h000d;
  localparam logic [15:0] ADDR_COUNTER_FIRST    = 16'h0010;
  localparam logic [15:0] ADDR_LOG              = 16'h0020;
  localparam logic [15:0] ADDR_LOG_STATUS       = 16'h0021;

  localparam logic [31:0] BLOCK_ID = 32'h494e5602;
  localparam int COUNTERS = 10;
  localparam int LOG_DEPTH = 16;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_ACKNOWLEDGE
  } access_state_t;

  access_state_t access_state;
  logic          request_seen;
  logic          request_armed;
  logic          access_write;
  logic [15:0]   access_addr;
  logic [31:0]   access_wdata;
  logic          write_strobe;
  logic          read_strobe;
  logic [31:0]   read_data;

  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         counter [COUNTERS];

  logic                 log_push;
  logic                 log_pop;
  inv_log_t             log_push_entry;
  inv_log_t             log_store [LOG_DEPTH];
  logic [3:0]           log_head;
  logic [3:0]           log_tail;
  logic [4:0]           log_count;
  logic [15:0]          log_lost;
  inv_log_t             log_oldest;

  // Report the core reset to the ring node
  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // Synchronize the ring request
  inv_sync u_request_sync (
    .clk (clk),
    .d   (ring_access_req),
    .q   (request_seen)
  );

  // Take a request only after it has been seen low since reset, so that a
  // request left over from before the reset is never run
  always_ff @(posedge clk) begin
    if (rst)
      request_armed <= 1'b0;
    else if (!request_seen)
      request_armed <= 1'b1;
  end

  // Run the four-phase handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      access_state    <= ACCESS_IDLE;
      ring_access_ack <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE:
          if (request_seen && request_armed)
            access_state <= ACCESS_EXECUTE;
        ACCESS_EXECUTE: begin
          access_state    <= ACCESS_ACKNOWLEDGE;
          ring_access_ack <= 1'b1;
        end
        default:
          if (!request_seen) begin
            access_state    <= ACCESS_IDLE;
            ring_access_ack <= 1'b0;
          end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((access_state == ACCESS_IDLE) && request_seen && request_armed) begin
      access_write <= ring_access_write;
      access_addr  <= ring_access_addr;
      access_wdata <= ring_access_wdata;
    end
  end

  assign write_strobe = (access_state == ACCESS_EXECUTE) && access_write;
  assign read_strobe = (access_state == ACCESS_EXECUTE) && !access_write;

  // Write the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      windows_ready        <= 1'b0;
      cfg_timeout_interval <= 16'h0400;
      cfg_quiet_interval   <= 16'h0100;
      cfg_function_id      <= 16'h0000;
      stage_base           <= '0;
      stage_limit          <= '0;
      stage_enable         <= 1'b0;
    end else if (write_strobe) begin
      case (access_addr)
        ADDR_CTRL:             windows_ready        <= access_wdata[0];
        ADDR_TIMEOUT_INTERVAL: cfg_timeout_interval <= access_wdata[15:0];
        ADDR_QUIET_INTERVAL:   cfg_quiet_interval   <= access_wdata[15:0];
        ADDR_FUNCTION_ID:      cfg_function_id      <= access_wdata[15:0];
        ADDR_WIN_BASE_LO:      stage_base[31:0]     <= access_wdata;
        ADDR_WIN_BASE_HI:      stage_base[43:32]    <= access_wdata[11:0];
        ADDR_WIN_LIMIT_LO:     stage_limit[31:0]    <= access_wdata;
        ADDR_WIN_LIMIT_HI:     stage_limit[43:32]   <= access_wdata[11:0];
        ADDR_WIN_ENABLE:       stage_enable         <= access_wdata[0];
        default: ;
      endcase
    end
  end

  // Commit a window
  always_ff @(posedge clk) begin
    if (rst)
      commit_valid <= 1'b0;
    else
      commit_valid <= write_strobe && (access_addr == ADDR_WIN_COMMIT);
  end

  always_ff @(posedge clk) begin
    if (write_strobe && (access_addr == ADDR_WIN_COMMIT)) begin
      commit_port   <= access_wdata[4:0];
      commit_window <= access_wdata[9:8];
    end
  end

  // Register the events
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_event <= '0;
      log_push      <= 1'b0;
    end else begin
      counter_event <= {events.late_drain, events.timeout, events.cpl_sent,
                        events.cpl_malformed, events.ack_dropped, events.ack,
                        events.reissue, events.issue, event_malformed, event_request};
      log_push      <= log_valid;
    end
  end

  always_ff @(posedge clk) begin
    log_push_entry <= log_entry;
  end

  // Count the events
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst)
        counter[index] <= '0;
      else if (counter_event[index])
        counter[index] <= counter[index] + 32'd1;
    end
  end

  // Keep the timeout log. An entry that finds the log full is counted as
  // lost, unless a read frees a place in the same cycle.
  assign log_pop = read_strobe && (access_addr == ADDR_LOG) && (log_count != '0);
  assign log_oldest = log_store[log_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      log_head  <= '0;
      log_tail  <= '0;
      log_count <= '0;
      log_lost  <= '0;
    end else begin
      if (log_pop)
        log_head <= log_head + 4'd1;
      if (log_push && ((log_count != 5'(LOG_DEPTH)) || log_pop)) begin
        log_tail  <= log_tail + 4'd1;
        log_count <= log_count + 5'd1 - 5'(log_pop);
      end else begin
        log_count <= log_count - 5'(log_pop);
      end
      if (log_push && (log_count == 5'(LOG_DEPTH)) && !log_pop)
        log_lost <= log_lost + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (log_push && ((log_count != 5'(LOG_DEPTH)) || log_pop))
      log_store[log_tail] <= log_push_entry;
  end

  // Read the registers
  always_comb begin
    read_data = '0;
    case (access_addr)
      ADDR_ID:               read_data = BLOCK_ID;
      ADDR_CTRL:             read_data[0] = windows_ready;
      ADDR_STATUS:           read_data[3:0] = {tags_idle, fifo_empty, tb_in_reset, quiet_active};
      ADDR_TIMEOUT_INTERVAL: read_data[15:0] = cfg_timeout_interval;
      ADDR_QUIET_INTERVAL:   read_data[15:0] = cfg_quiet_interval;
      ADDR_FUNCTION_ID:      read_data[15:0] = cfg_function_id;
      ADDR_WIN_BASE_LO:      read_data = stage_base[31:0];
      ADDR_WIN_BASE_HI:      read_data[11:0] = stage_base[43:32];
      ADDR_WIN_LIMIT_LO:     read_data = stage_limit[31:0];
      ADDR_WIN_LIMIT_HI:     read_data[11:0] = stage_limit[43:32];
      ADDR_WIN_ENABLE:       read_data[0] = stage_enable;
      ADDR_LOG:
        if (log_count != '0) begin
          read_data[31]    = 1'b1;
          read_data[30]    = log_oldest.kind;
          read_data[28:24] = log_oldest.port;
          read_data[15:8]  = log_oldest.tag;
          read_data[4:0]   = log_oldest.itag;
        end
      ADDR_LOG_STATUS:       read_data = {log_lost, 11'd0, log_count};
      default:
        for (int index = 0; index < COUNTERS; index++)
          if (access_addr == ADDR_COUNTER_FIRST + 16'(index))
            read_data = counter[index];
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_strobe)
      ring_access_rdata <= read_data;
  end

endmodule
