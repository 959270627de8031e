// Fine request address generator
module address_generator
  import grooming_pkg::*;
#(
  parameter int VT_CAPACITY = 12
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
  output logic        request_set,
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
  output logic        fill_start
);

  localparam int WORDS = (VT_CAPACITY + 1) / 2;

  // The base is the ring address of ingress slot 0 of the byte cycle that this
  // window's egress byte cycle came from, 413 words behind the write address
  // when the grant window starts, so 401 behind at the start of this window.
  localparam logic [9:0] BASE_DISTANCE = 10'd401;

  logic        window_active;
  logic        window_vt_column;
  logic        window_page;
  logic        window_parity;
  logic [7:0]  window_word;
  logic [9:0]  window_base;
  logic        grant_vt_column;
  logic        grant_page;
  logic [4:0]  position_out;
  logic [2:0]  lookup_valid;
  logic [3:0]  lookup_number [3];
  logic [3:0]  lookup_step;

  assign position_out = vt_position(lead_column);

  // latch the window at lead slot 0
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_active <= 1'b0;
      window_vt_column <= 1'b0;
      window_page <= 1'b0;
      window_parity <= 1'b0;
      window_word <= '0;
      window_base <= '0;
    end else if (lead_slot == 4'd0) begin
      window_active <= lead_running;
      window_vt_column <= is_vt_column(lead_column);
      window_page <= live_page;
      window_parity <= !window_parity;
      window_word <= 8'(position_out * WORDS);
      window_base <= write_address - BASE_DISTANCE - 10'(position_out * 12);
    end
  end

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
        fill_page <= grant_page;
      end
    end
  end

  assign fill_start = (lead_slot == 4'd5);
  assign inverse_page = window_page;

  // look up one VT map word a cycle from lead slot 1
  assign lookup_step = lead_slot - 4'd1;
  assign lookup_enable = window_active && window_vt_column && (lead_slot >= 4'd1) && (32'(lead_slot) <= WORDS);
  assign lookup_page = window_page;
  assign lookup_address = window_word + 8'(lookup_step);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup_valid <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        lookup_number[stage] <= '0;
      end
    end else begin
      lookup_valid <= {lookup_valid[1:0], lookup_enable};
      lookup_number[0] <= lookup_step;
      lookup_number[1] <= lookup_number[0];
      lookup_number[2] <= lookup_number[1];
    end
  end

  // form two requests from each word
  assign request_set = window_parity;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [15:0] vt_entry;
      logic [4:0]  index;
      logic [4:0]  position_in;
      logic [9:0]  address;
      logic        in_use;
      logic [2:0]  out_port;
      logic [3:0]  out_slot;
      vt_entry = lookup_data[half*16 +: 16];
      index = {lookup_number[2], 1'b0} + 5'(half);
      in_use = 1'b0;
      out_port = '0;
      out_slot = '0;
      for (int slot_index = 0; slot_index < VT_CAPACITY; slot_index++) begin
        if (index == slot_index) begin
          in_use = inverse_valid[slot_index];
          out_port = inverse_port[slot_index*3 +: 3];
          out_slot = inverse_slot[slot_index*4 +: 4];
        end
      end
      position_in = 5'(vt_entry[2:0]) + 5'(vt_entry[4:3] * 7);
      address = window_base + 10'(position_in * 12) + 10'(vt_entry[11:8]);
      request_write[half] = lookup_valid[2] && in_use && vt_entry[15] && (vt_entry[11:8] <= 4'd11) && (vt_entry[2:0] <= 3'd6);
      request_index[half*4 +: 4] = index[3:0];
      request_bank[half*2 +: 2] = address[1:0];
      request_row[half*8 +: 8] = address[9:2];
      request_lane[half*3 +: 3] = vt_entry[14:12];
      request_port[half*3 +: 3] = out_port;
      request_slot[half*4 +: 4] = out_slot;
    end
  end

endmodule
