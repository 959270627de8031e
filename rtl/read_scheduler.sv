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

  logic [3:0] first_found;
  logic [3:0] second_found;
  logic [3:0] first_index [4];
  logic [3:0] second_index [4];

  // bank of the write in the macro cycle of this grant
  assign write_bank = write_address[1:0] + 2'd1;
  assign coarse_address = write_address - COARSE_DISTANCE;
  assign coarse_bank = coarse_address[1:0];
  assign window_end = (lead_slot == 4'd11);

  // pick the two oldest current requests of each bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      first_found[bank] = 1'b0;
      second_found[bank] = 1'b0;
      first_index[bank] = '0;
      second_index[bank] = '0;
      for (int index = 0; index < VT_CAPACITY; index++) begin
        if (pending_valid[grant_parity][index] && (pending_bank[grant_parity][index] == bank)) begin
          if (!first_found[bank]) begin
            first_found[bank] = 1'b1;
            first_index[bank] = 4'(index);
          end else if (!second_found[bank]) begin
            second_found[bank] = 1'b1;
            second_index[bank] = 4'(index);
          end
        end
      end
    end
  end

  // grant port 1 the oldest, a free port 0 the next
  logic [3:0] port0_free;
  logic [3:0] port0_fine;

  always_comb begin
    granted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      port0_free[bank] = (write_bank != bank) && !(grant_active && (coarse_bank == bank));
      port0_fine[bank] = port0_free[bank] && second_found[bank];
      for (int index = 0; index < VT_CAPACITY; index++) begin
        if (first_found[bank] && (first_index[bank] == index)) begin
          granted[index] = 1'b1;
        end
        if (port0_fine[bank] && (second_index[bank] == index)) begin
          granted[index] = 1'b1;
        end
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
      logic [3:0] first;
      logic [3:0] second;
      first = first_index[bank];
      second = second_index[bank];
      port1_row[bank*8 +: 8] <= pending_row[grant_parity][first];
      port1_tag[bank*TAG_BITS +: TAG_BITS] <= {pending_lane[grant_parity][first], pending_port[grant_parity][first], pending_slot[grant_parity][first], grant_parity};
      if (grant_active && (coarse_bank == bank)) begin
        port0_row[bank*8 +: 8] <= coarse_address[9:2];
        port0_tag[bank*TAG_BITS +: TAG_BITS] <= {3'd0, 3'd0, lead_slot, grant_parity};
      end else begin
        port0_row[bank*8 +: 8] <= pending_row[grant_parity][second];
        port0_tag[bank*TAG_BITS +: TAG_BITS] <= {pending_lane[grant_parity][second], pending_port[grant_parity][second], pending_slot[grant_parity][second], grant_parity};
      end
    end
  end

  // count what is left at the end of the window
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      missed_valid <= 1'b0;
      missed_count <= '0;
    end else begin
      missed_valid <= window_end;
      missed_count <= '0;
      if (window_end) begin
        logic [4:0] left;
        left = '0;
        for (int index = 0; index < VT_CAPACITY; index++) begin
          left = left + 5'(pending_valid[grant_parity][index] && !granted[index]);
        end
        missed_count <= left;
      end
    end
  end

endmodule
