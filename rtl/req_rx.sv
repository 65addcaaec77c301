// Request receiver
module req_rx
  import inv_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Host request port
  input  logic         req_in_valid,
  output logic         req_in_ready,
  input  logic [255:0] req_in_data,

  // Space in the request FIFO, from a flop
  input  logic         fifo_space,

  // Request FIFO write
  output logic         fifo_wr_valid,
  output inv_req_t     fifo_wr_req,
  output logic         pending,

  // Counter events
  output logic         event_request,
  output logic         event_malformed
);

  logic         in_valid;
  logic [7:0]   in_fmt_type;
  logic [7:0]   in_msg_code;
  inv_req_t     in_req;
  logic         well_formed;

  // Register the port
  assign req_in_ready = fifo_space;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= req_in_valid && req_in_ready;
  end

  // Extract the fields every cycle, qualified by in_valid
  always_ff @(posedge clk) begin
    in_fmt_type          <= req_in_data[7:0];
    in_msg_code          <= req_in_data[15:8];
    in_req.address       <= req_in_data[191:140];
    in_req.size          <= req_in_data[139];
    in_req.global_inv    <= req_in_data[128];
    in_req.pasid_present <= req_in_data[255];
    in_req.pasid         <= req_in_data[243:224];
    in_req.execute       <= req_in_data[244];
    in_req.privileged    <= req_in_data[245];
    in_req.requester_id  <= req_in_data[31:16];
    in_req.device_id     <= req_in_data[79:64];
    in_req.host_itag     <= req_in_data[36:32];
  end

  // Check the format
  assign well_formed = (in_fmt_type == REQ_FMT_TYPE) && (in_msg_code == REQ_MSG_CODE);

  assign fifo_wr_req = in_req;
  assign fifo_wr_valid = in_valid && well_formed;
  assign pending = in_valid;

  // Count requests
  always_ff @(posedge clk) begin
    if (rst) begin
      event_request   <= 1'b0;
      event_malformed <= 1'b0;
    end else begin
      event_request   <= in_valid;
      event_malformed <= in_valid && !well_formed;
    end
  end

endmodule
