// Read scheduler
module read_scheduler
  import grooming_pkg::*;
#(
  parameter int VT_CAPACITY = 8
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [3:0]  lead_slot,
  input  logic        grant_active,
  input  logic        grant_parity,
  input  logic [9:0]  write_address,
  input  logic [1:0]  request_write,
  input  logic [7:0]  request_index,
  input  logic [3:0]  request_bank,
  input  logic [15:0] request_row,
  input  logic [5:0]  request_lane,
  input  logic [5:0]  request_port,
  input  logic [7:0]  request_slot,
  output logic [3:0]  port0_read,
  output logic [3:0]  port0_coarse,
  output logic [31:0] port0_row,
  output logic [43:0] port0_tag,
  output logic [3:0]  port1_read,
  output logic [31:0] port1_row,
  output logic [43:0] port1_tag,
  output logic        missed_valid,
  output logic [4:0]  missed_count
);

  // Request {bank[1:0], row[7:0], lane[2:0], port[2:0], slot[3:0]}
  localparam int REQUEST_BITS = 20;

  // Tag {lane[2:0], port[2:0], slot[3:0], parity}
  localparam int TAG_BITS = 11;

  // The coarse word of window slot k was written 413 words before the write
  // address of the grant cycle, so its bank is always two away from the bank
  // that the write uses in the same macro cycle.
  localparam logic [9:0] COARSE_DISTANCE = 10'd413;

  logic                    window_end;
  logic [VT_CAPACITY-1:0]  next_valid;
  logic [REQUEST_BITS-1:0] next_request [VT_CAPACITY];
  logic [VT_CAPACITY-1:0]  current_valid;
  logic [REQUEST_BITS-1:0] current_request [VT_CAPACITY];
  logic [VT_CAPACITY-1:0]  incoming_valid;
  logic [REQUEST_BITS-1:0] incoming_request [VT_CAPACITY];

  assign window_end = (lead_slot == 4'd11);

  // route the two new requests of a cycle to their entries
  always_comb begin
    for (int index = 0; index < VT_CAPACITY; index++) begin
      incoming_valid[index] = 1'b0;
      incoming_request[index] = next_request[index];
      for (int half = 0; half < 2; half++) begin
        if (request_write[half] && (request_index[half*4 +: 4] == 4'(index))) begin
          incoming_valid[index] = 1'b1;
          incoming_request[index] = {request_bank[half*2 +: 2], request_row[half*8 +: 8], request_lane[half*3 +: 3], request_port[half*3 +: 3], request_slot[half*4 +: 4]};
        end
      end
    end
  end

  // Collect the next window's requests. At the window's end they move, with
  // any written in that cycle, to the current set.
  logic next_clock;

  clock_gate u_next_gate (
    .clock       (clock),
    .enable      ((request_write != 2'b00) || window_end),
    .test_enable (test_enable),
    .gated_clock (next_clock)
  );

  always_ff @(posedge next_clock or negedge reset_n) begin
    if (!reset_n) begin
      next_valid <= '0;
      for (int index = 0; index < VT_CAPACITY; index++) begin
        next_request[index] <= '0;
      end
    end else begin
      for (int index = 0; index < VT_CAPACITY; index++) begin
        next_valid[index] <= !window_end && (next_valid[index] || incoming_valid[index]);
        next_request[index] <= incoming_request[index];
      end
    end
  end

  // bank of the write in the macro cycle of this grant
  logic [1:0] write_bank;
  logic [1:0] coarse_bank;
  logic [9:0] coarse_address;

  assign write_bank = write_address[1:0] + 2'd1;
  assign coarse_address = write_address - COARSE_DISTANCE;
  assign coarse_bank = coarse_address[1:0];

  // Pick the two oldest current requests of each bank. A prefix scan over the
  // entries tells whether none, one, or two or more older ones wait in the bank,
  // so both picks come out one-hot in a few gate levels.
  logic [VT_CAPACITY-1:0] first_pick [BANKS];
  logic [VT_CAPACITY-1:0] second_pick [BANKS];
  logic [BANKS-1:0]       first_found;
  logic [BANKS-1:0]       port0_free;
  logic [BANKS-1:0]       port0_fine;
  logic [VT_CAPACITY-1:0] granted;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [VT_CAPACITY-1:0] bank_mask;
      logic [VT_CAPACITY-1:0] scan_one;
      logic [VT_CAPACITY-1:0] scan_two;
      logic [VT_CAPACITY-1:0] older_one;
      logic [VT_CAPACITY-1:0] older_two;
      for (int index = 0; index < VT_CAPACITY; index++) begin
        bank_mask[index] = current_valid[index] && (current_request[index][19:18] == 2'(bank));
      end
      scan_one = bank_mask;
      scan_two = '0;
      for (int step = 1; step < VT_CAPACITY; step = step * 2) begin
        logic [VT_CAPACITY-1:0] shifted_one;
        logic [VT_CAPACITY-1:0] shifted_two;
        shifted_one = scan_one << step;
        shifted_two = scan_two << step;
        scan_two = scan_two | shifted_two | (scan_one & shifted_one);
        scan_one = scan_one | shifted_one;
      end
      older_one = scan_one << 1;
      older_two = scan_two << 1;
      first_pick[bank] = bank_mask & ~older_one;
      second_pick[bank] = bank_mask & older_one & ~older_two;
      first_found[bank] = |bank_mask;
    end
  end

  // grant port 1 the oldest, a free port 0 the next
  always_comb begin
    granted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      port0_free[bank] = (write_bank != 2'(bank)) && !(grant_active && (coarse_bank == 2'(bank)));
      port0_fine[bank] = port0_free[bank] && (|second_pick[bank]);
      granted = granted | first_pick[bank];
      if (port0_free[bank]) begin
        granted = granted | second_pick[bank];
      end
    end
  end

  // Hold the current window's requests. Granted ones leave, and at the
  // window's end the leftovers are dropped and the next set moves in.
  logic current_clock;

  clock_gate u_current_gate (
    .clock       (clock),
    .enable      ((current_valid != '0) || window_end),
    .test_enable (test_enable),
    .gated_clock (current_clock)
  );

  always_ff @(posedge current_clock or negedge reset_n) begin
    if (!reset_n) begin
      current_valid <= '0;
      for (int index = 0; index < VT_CAPACITY; index++) begin
        current_request[index] <= '0;
      end
    end else begin
      for (int index = 0; index < VT_CAPACITY; index++) begin
        if (window_end) begin
          current_valid[index] <= next_valid[index] || incoming_valid[index];
          current_request[index] <= incoming_request[index];
        end else if (granted[index]) begin
          current_valid[index] <= 1'b0;
        end
      end
    end
  end

  // register the grants
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port0_read <= '0;
      port0_coarse <= '0;
      port1_read <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        port0_read[bank] <= port0_fine[bank];
        port0_coarse[bank] <= grant_active && (coarse_bank == 2'(bank));
        port1_read[bank] <= first_found[bank];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [REQUEST_BITS-1:0] first_request;
      logic [REQUEST_BITS-1:0] second_request;
      first_request = '0;
      second_request = '0;
      for (int index = 0; index < VT_CAPACITY; index++) begin
        if (first_pick[bank][index]) begin
          first_request = first_request | current_request[index];
        end
        if (second_pick[bank][index]) begin
          second_request = second_request | current_request[index];
        end
      end
      port1_row[bank*8 +: 8] <= first_request[17:10];
      port1_tag[bank*TAG_BITS +: TAG_BITS] <= {first_request[9:0], grant_parity};
      if (grant_active && (coarse_bank == 2'(bank))) begin
        port0_row[bank*8 +: 8] <= coarse_address[9:2];
        port0_tag[bank*TAG_BITS +: TAG_BITS] <= {3'd0, 3'd0, lead_slot, grant_parity};
      end else begin
        port0_row[bank*8 +: 8] <= second_request[17:10];
        port0_tag[bank*TAG_BITS +: TAG_BITS] <= {second_request[9:0], grant_parity};
      end
    end
  end

  // count what is left at the end of the window, one cycle later
  logic [VT_CAPACITY-1:0] leftover;
  logic                   leftover_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      leftover <= '0;
      leftover_valid <= 1'b0;
    end else begin
      leftover_valid <= window_end;
      leftover <= window_end ? (current_valid & ~granted) : '0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      missed_valid <= 1'b0;
      missed_count <= '0;
    end else begin
      missed_valid <= leftover_valid;
      missed_count <= '0;
      if (leftover_valid) begin
        logic [4:0] left;
        left = '0;
        for (int index = 0; index < VT_CAPACITY; index++) begin
          left = left + 5'(leftover[index]);
        end
        missed_count <= left;
      end
    end
  end

endmodule
