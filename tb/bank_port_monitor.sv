// Bank port monitor
module bank_port_monitor #(
  parameter int VT_CAPACITY = 8
) (
  input logic                   clock,
  input logic                   reset_n,
  input logic                   window_end,
  input logic [VT_CAPACITY-1:0] current_valid,
  input logic [19:0]            current_request [VT_CAPACITY],
  input logic [3:0]             port0_read,
  input logic [3:0]             port1_read
);

  localparam int BANKS = 4;

  int  most_requests = 0;
  int  dual_grant_clocks = 0;
  int  required_requests = -1;
  bit  dual_grants_required = 1'b0;
  bit  window_started = 1'b0;

  initial begin
    void'($value$plusargs("bank_requests=%d", required_requests));
    dual_grants_required = $test$plusargs("dual_grants");
  end

  // count the requests of each bank as a window starts
  always @(posedge clock) begin
    window_started <= reset_n && window_end;
    if (window_started) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int requests;
        requests = 0;
        for (int index = 0; index < VT_CAPACITY; index++) begin
          if (current_valid[index] && current_request[index][19:18] == 2'(bank)) requests++;
        end
        if (requests > most_requests) most_requests = requests;
      end
    end
  end

  // count clocks with fine reads on both ports of one bank
  always @(posedge clock) begin
    if (reset_n && |(port0_read & port1_read)) dual_grant_clocks++;
  end

  final begin
    $display("FIGURE bank_requests_max %0d", most_requests);
    $display("FIGURE dual_grant_clocks %0d", dual_grant_clocks);
    if (required_requests >= 0 && most_requests != required_requests) begin
      $display("ERROR: bank port monitor: at most %0d requests in one bank in one window, expected %0d", most_requests, required_requests);
    end
    if (dual_grants_required && dual_grant_clocks == 0) begin
      $display("ERROR: bank port monitor: no clock had fine reads on both ports of one bank");
    end
  end

endmodule

// Bound into the scheduler by the rebank runs alone. The sign-off testbench never
// reaches inside the design, so this file is not among its files.
bind read_scheduler bank_port_monitor #(
  .VT_CAPACITY (VT_CAPACITY)
) u_bank_port_monitor (
  .clock           (clock),
  .reset_n         (reset_n),
  .window_end      (window_end),
  .current_valid   (current_valid),
  .current_request (current_request),
  .port0_read      (port0_read),
  .port1_read      (port1_read)
);
