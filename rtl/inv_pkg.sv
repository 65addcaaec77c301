// Hollandite-INV shared types
package inv_pkg;

  localparam int PORTS = 32;
  localparam int TAGS = 256;
  localparam int ITAGS = 32;

  // Packet codes
  localparam logic [7:0] REQ_FMT_TYPE = 8'h72;
  localparam logic [7:0] REQ_MSG_CODE = 8'h01;
  localparam logic [7:0] CPL_FMT_TYPE = 8'h32;
  localparam logic [7:0] CPL_MSG_CODE = 8'h02;

  // Request record, as stored in the request FIFO
  typedef struct packed {
    logic [63:12] address;
    logic         size;
    logic         global_inv;
    logic         pasid_present;
    logic [19:0]  pasid;
    logic         execute;
    logic         privileged;
    logic [15:0]  requester_id;
    logic [15:0]  device_id;
    logic [4:0]   host_itag;
  } inv_req_t;

  localparam int REQ_BITS = $bits(inv_req_t);

  // Counter events from the tag engine to the register block
  typedef struct packed {
    logic issue;
    logic reissue;
    logic ack;
    logic ack_dropped;
    logic cpl_malformed;
    logic cpl_sent;
    logic timeout;
    logic late_drain;
  } inv_events_t;

  // Timeout log entry, as read from LOG
  typedef struct packed {
    logic       kind;
    logic [4:0] port;
    logic [7:0] tag;
    logic [4:0] itag;
  } inv_log_t;

endpackage
