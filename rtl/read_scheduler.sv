// Read scheduler
module read_scheduler
  import grooming_pkg::*;
#(
  parameter int VT_CAPACITY = 12
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [3:0]  lead_slot,
  input  logic        grant_active,
  input  logic        grant_parity,
  input  logic [9:0]  write_address,
  input  logic [1:0]  request_write,
  input  logic        request_set,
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

  // Tag {lane[2:0], port[2:0], slot[3:0], parity}
  localparam int TAG_BITS = 11;

  // The coarse word of window slot k was written 413 words before the write
  // address of the grant cycle, so its bank is always two away from the bank
  // that the write uses in the same macro cycle.
  localparam logic [9:0] COARSE_DISTANCE = 10'd413;

  logic       pending_valid [2][VT_CAPACITY];
  logic [1:0] pending_bank [2][VT_CAPACITY];
  logic [7:0] pending_row [2][VT_CAPACITY];
  logic [2:0] pending_lane [2][VT_CAPACITY];
  logic [2:0] pending_port [2][VT_CAPACITY];
  logic [3:0] pending_slot [2][VT_CAPACITY];

  logic [VT_CAPACITY-1:0] granted;
  logic [1:0] write_bank;
  logic [1:0] coarse_bank;
  logic [9:0] coarse_address;
  logic       window_end;

  logic [VT_CAPACITY-1:0] bank_mask [BANKS];
  logic [VT_CAPACITY-1:0] first_pick [BANKS];
  logic [VT_CAPACITY-1:0] second_pick [BANKS];
  logic [BANKS-1:0]       first_found;
  logic [BANKS-1:0]       port0_free;
  logic [BANKS-1:0]       port0_fine;

  // bank of the write in the macro cycle of this grant
  assign write_bank = write_address[1:0] + 2'd1;
  assign coarse_address = write_address - COARSE_DISTANCE;
  assign coarse_bank = coarse_address[1:0];
  assign window_end = (lead_slot == 4'd11);

  // Pick the two oldest current requests of each bank. A prefix scan over the
  // entries tells whether none, one, or two or more older ones wait in the bank,
  // so both picks come out one-hot in a few gate levels.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [VT_CAPACITY-1:0] older_one;
      logic [VT_CAPACITY-1:0] older_two;
      logic [VT_CAPACITY-1:0] scan_one;
      logic [VT_CAPACITY-1:0] scan_two;
      for (int index = 0; index < VT_CAPACITY; index++) begin
        bank_mask[bank][index] = pending_valid[grant_parity][index] && (pending_bank[grant_parity][index] == 2'(bank));
      end
      scan_one = bank_mask[bank];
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
      first_pick[bank] = bank_mask[bank] & ~older_one;
      second_pick[bank] = bank_mask[bank] & older_one & ~older_two;
      first_found[bank] = |bank_mask[bank];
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

  // request sets, one clock gate each
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic gated_clock;
    logic set_enable;

    assign set_enable = ((request_write != 2'b00) && (request_set == set)) || (grant_parity == set);

    clock_gate u_gate (
      .clock       (clock),
      .enable      (set_enable),
      .test_enable (test_enable),
      .gated_clock (gated_clock)
    );

    logic       set_valid [VT_CAPACITY];
    logic [1:0] set_bank [VT_CAPACITY];
    logic [7:0] set_row [VT_CAPACITY];
    logic [2:0] set_lane [VT_CAPACITY];
    logic [2:0] set_port [VT_CAPACITY];
    logic [3:0] set_slot [VT_CAPACITY];

    always_ff @(posedge gated_clock or negedge reset_n) begin
      if (!reset_n) begin
        for (int index = 0; index < VT_CAPACITY; index++) begin
          set_valid[index] <= 1'b0;
          set_bank[index] <= '0;
          set_row[index] <= '0;
          set_lane[index] <= '0;
          set_port[index] <= '0;
          set_slot[index] <= '0;
        end
      end else begin
        for (int index = 0; index < VT_CAPACITY; index++) begin
          if (grant_parity == set) begin
            if (granted[index] || window_end) begin
              set_valid[index] <= 1'b0;
            end
          end
          for (int half = 0; half < 2; half++) begin
            if (request_write[half] && (request_set == set) && (request_index[half*4 +: 4] == index)) begin
              set_valid[index] <= 1'b1;
              set_bank[index] <= request_bank[half*2 +: 2];
              set_row[index] <= request_row[half*8 +: 8];
              set_lane[index] <= request_lane[half*3 +: 3];
              set_port[index] <= request_port[half*3 +: 3];
              set_slot[index] <= request_slot[half*4 +: 4];
            end
          end
        end
      end
    end

    for (genvar index = 0; index < VT_CAPACITY; index++) begin : g_index
      assign pending_valid[set][index] = set_valid[index];
      assign pending_bank[set][index] = set_bank[index];
      assign pending_row[set][index] = set_row[index];
      assign pending_lane[set][index] = set_lane[index];
      assign pending_port[set][index] = set_port[index];
      assign pending_slot[set][index] = set_slot[index];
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
        port0_coarse[bank] <= grant_active && (coarse_bank == bank);
        port1_read[bank] <= first_found[bank];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [7:0]          first_row;
      logic [7:0]          second_row;
      logic [TAG_BITS-1:0] first_tag;
      logic [TAG_BITS-1:0] second_tag;
      first_row = '0;
      second_row = '0;
      first_tag = '0;
      second_tag = '0;
      for (int index = 0; index < VT_CAPACITY; index++) begin
        if (first_pick[bank][index]) begin
          first_row = first_row | pending_row[grant_parity][index];
          first_tag = first_tag | {pending_lane[grant_parity][index], pending_port[grant_parity][index], pending_slot[grant_parity][index], grant_parity};
        end
        if (second_pick[bank][index]) begin
          second_row = second_row | pending_row[grant_parity][index];
          second_tag = second_tag | {pending_lane[grant_parity][index], pending_port[grant_parity][index], pending_slot[grant_parity][index], grant_parity};
        end
      end
      port1_row[bank*8 +: 8] <= first_row;
      port1_tag[bank*TAG_BITS +: TAG_BITS] <= first_tag;
      if (grant_active && (coarse_bank == 2'(bank))) begin
        port0_row[bank*8 +: 8] <= coarse_address[9:2];
        port0_tag[bank*TAG_BITS +: TAG_BITS] <= {3'd0, 3'd0, lead_slot, grant_parity};
      end else begin
        port0_row[bank*8 +: 8] <= second_row;
        port0_tag[bank*TAG_BITS +: TAG_BITS] <= second_tag;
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
      for (int index = 0; index < VT_CAPACITY; index++) begin
        leftover[index] <= window_end && pending_valid[grant_parity][index] && !granted[index];
      end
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
