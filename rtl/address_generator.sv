// Fine request address generator
module address_generator
  import grooming_pkg::*;
#(
  parameter int VT_CAPACITY = 8
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [3:0]  lead_slot,
  input  logic [6:0]  lead_column,
  input  logic        lead_running,
  input  logic [9:0]  write_address,
  input  logic        live_page,
  output logic        inverse_page,
  input  logic [VT_CAPACITY-1:0]   inverse_valid,
  input  logic [VT_CAPACITY*3-1:0] inverse_port,
  input  logic [VT_CAPACITY*4-1:0] inverse_slot,
  output logic        lookup_enable,
  output logic        lookup_page,
  output logic [7:0]  lookup_address,
  input  logic [31:0] lookup_data,
  output logic [1:0]  request_write,
  output logic [7:0]  request_index,
  output logic [3:0]  request_bank,
  output logic [15:0] request_row,
  output logic [5:0]  request_lane,
  output logic [5:0]  request_port,
  output logic [7:0]  request_slot,
  output logic        grant_active,
  output logic        grant_parity,
  output logic        fill_parity,
  output logic        fill_vt_column,
  output logic        fill_page,
  output logic        fill_page_next,
  output logic        fill_page_change,
  output logic        fill_start
);

  localparam int WORDS = (VT_CAPACITY + 1) / 2;

  // The base is the ring address of ingress slot 0 of the byte cycle that this
  // window's egress byte cycle came from, 413 words behind the write address
  // when the grant window starts, so 400 behind one cycle before this window,
  // less 12 words for every column that a VT byte moves.
  localparam logic [9:0] BASE_DISTANCE = 10'd400;

  logic        window_active;
  logic        window_vt_column;
  logic        window_page;
  logic        window_parity;
  logic [7:0]  window_word;
  logic [9:0]  window_base;
  logic [9:0]  window_start;
  logic [8:0]  window_offset;
  logic        grant_vt_column;
  logic        grant_page;
  logic [6:0]  next_column;
  logic [4:0]  upcoming_position;
  logic        upcoming_vt_column;
  logic [2:0]  lookup_valid;
  logic [3:0]  lookup_number [3];

  // decode the next column one cycle before the window is latched
  assign next_column = (lead_column == 7'd89) ? 7'd0 : lead_column + 7'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      upcoming_position <= '0;
      upcoming_vt_column <= 1'b0;
    end else if (lead_slot == 4'd10) begin
      upcoming_position <= vt_position(next_column);
      upcoming_vt_column <= is_vt_column(next_column);
    end
  end

  // Latch the window in the last cycle before it, so that the lookups can
  // start at lead slot 0. The base is needed from lead slot 4 on, so its
  // subtraction is left to lead slot 0.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_active <= 1'b0;
      window_vt_column <= 1'b0;
      window_page <= 1'b0;
      window_parity <= 1'b0;
      window_word <= '0;
      window_start <= '0;
      window_offset <= '0;
      window_base <= '0;
    end else begin
      if (lead_slot == 4'd11) begin
        window_active <= lead_running;
        window_vt_column <= upcoming_vt_column;
        window_page <= live_page;
        window_parity <= !window_parity;
        window_word <= 8'(upcoming_position * WORDS);
        window_start <= write_address - BASE_DISTANCE;
        window_offset <= 9'(upcoming_position * 12);
      end
      if (lead_slot == 4'd0) begin
        window_base <= window_start - 10'(window_offset);
      end
    end
  end

  logic        fill_page_load;

  // pass the window on to the grant and fill stages
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      grant_active <= 1'b0;
      grant_parity <= 1'b0;
      grant_vt_column <= 1'b0;
      grant_page <= 1'b0;
      fill_parity <= 1'b0;
      fill_vt_column <= 1'b0;
      fill_page <= 1'b0;
    end else begin
      if (lead_slot == 4'd11) begin
        grant_active <= window_active;
        grant_parity <= window_parity;
        grant_vt_column <= window_vt_column;
        grant_page <= window_page;
      end
      if (lead_slot == 4'd4) begin
        fill_parity <= grant_parity;
        fill_vt_column <= grant_vt_column;
      end
      fill_page <= fill_page_load;
    end
  end

  assign fill_start = (lead_slot == 4'd5);

  // the fill page takes a new value at the next edge
  assign fill_page_load = (lead_slot == 4'd4) ? grant_page : fill_page;
  assign fill_page_change = fill_page_load != fill_page;

  // the page that the fill stage uses in the next cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_page_next <= 1'b0;
    end else begin
      fill_page_next <= ((lead_slot == 4'd3) || (lead_slot == 4'd4)) ? grant_page : fill_page;
    end
  end
  assign inverse_page = window_page;

  // look up one VT map word a cycle from lead slot 0
  assign lookup_enable = window_active && window_vt_column && (32'(lead_slot) < WORDS);
  assign lookup_page = window_page;
  assign lookup_address = window_word + 8'(lead_slot);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup_valid <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        lookup_number[stage] <= '0;
      end
    end else begin
      lookup_valid <= {lookup_valid[1:0], lookup_enable};
      lookup_number[0] <= lead_slot;
      lookup_number[1] <= lookup_number[0];
      lookup_number[2] <= lookup_number[1];
    end
  end

  // decode two entries from each word
  logic [1:0] decoded_valid;
  logic [3:0] decoded_index [2];
  logic [2:0] decoded_lane [2];
  logic [2:0] decoded_port [2];
  logic [3:0] decoded_slot [2];
  logic [8:0] decoded_offset [2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decoded_valid <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        logic [15:0] vt_entry;
        logic [4:0]  index;
        logic        in_use;
        vt_entry = lookup_data[half*16 +: 16];
        index = {lookup_number[2], 1'b0} + 5'(half);
        in_use = 1'b0;
        for (int slot_index = 0; slot_index < VT_CAPACITY; slot_index++) begin
          if (index == 5'(slot_index)) begin
            in_use = inverse_valid[slot_index];
          end
        end
        decoded_valid[half] <= lookup_valid[2] && in_use && vt_entry[15] && (vt_entry[11:8] <= 4'd11) && (vt_entry[2:0] <= 3'd6);
      end
    end
  end

  // Offset of the source word from the base: 12 words a VT position
  // (group + 7 * member) and one a time slot.
  always_ff @(posedge clock) begin
    for (int half = 0; half < 2; half++) begin
      logic [15:0] vt_entry;
      logic [4:0]  index;
      vt_entry = lookup_data[half*16 +: 16];
      index = {lookup_number[2], 1'b0} + 5'(half);
      decoded_index[half] <= index[3:0];
      decoded_lane[half] <= vt_entry[14:12];
      decoded_offset[half] <= 9'(vt_entry[2:0] * 12) + 9'(vt_entry[4:3] * 84) + 9'(vt_entry[11:8]);
      decoded_port[half] <= '0;
      decoded_slot[half] <= '0;
      for (int slot_index = 0; slot_index < VT_CAPACITY; slot_index++) begin
        if (index == 5'(slot_index)) begin
          decoded_port[half] <= inverse_port[slot_index*3 +: 3];
          decoded_slot[half] <= inverse_slot[slot_index*4 +: 4];
        end
      end
    end
  end

  // form the requests

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [9:0] address;
      address = window_base + 10'(decoded_offset[half]);
      request_write[half] = decoded_valid[half];
      request_index[half*4 +: 4] = decoded_index[half];
      request_bank[half*2 +: 2] = address[1:0];
      request_row[half*8 +: 8] = address[9:2];
      request_lane[half*3 +: 3] = decoded_lane[half];
      request_port[half*3 +: 3] = decoded_port[half];
      request_slot[half*4 +: 4] = decoded_slot[half];
    end
  end

endmodule
