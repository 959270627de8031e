// Frame time base
module time_base
  import grooming_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        row_marker,
  input  logic        mfr_marker,
  output logic        locked,
  output logic        realigned,
  output logic        expected_row,
  output logic        expected_spe,
  output logic        expected_mfr,
  output logic [3:0]  lead_slot,
  output logic [6:0]  lead_column,
  output logic [3:0]  lead_row,
  output logic        lead_running,
  output logic [3:0]  egress_slot,
  output logic        egress_running,
  output logic        egress_row,
  output logic        egress_spe,
  output logic        egress_mfr
);

  // Lead and egress positions reload from the ingress position. The lead side
  // shows the egress position 30 cycles ahead of the egress pins. It reloads
  // two cycles early, at lead slot 10 of the last byte cycle of the multiframe
  // (ingress position 398, row 0 column 33 slot 2), because the address
  // generator reads the next column at lead slot 10 and latches the first
  // window at lead slot 11. The egress side shows the position that the output
  // registers load next (ingress position 429, column 35 slot 9).
  localparam logic [16:0] LEAD_RELOAD = {2'd0, 4'd0, 7'd33, 4'd2};
  localparam logic [16:0] LEAD_START = {2'd3, 4'd8, 7'd89, 4'd10};
  localparam logic [16:0] EGRESS_RELOAD = {2'd0, 4'd0, 7'd35, 4'd9};

  logic [16:0] position;
  logic [16:0] current;
  logic        lock_now;
  logic        misplaced;
  logic [16:0] lead_position;
  logic [16:0] egress_position;
  logic        at_row_start;
  logic        at_origin;

  // position of the word in the ingress register
  assign lock_now = row_marker && mfr_marker;
  assign current = lock_now ? '0 : position;
  assign at_row_start = (current[10:4] == 7'd0) && (current[3:0] == 4'd0);
  assign at_origin = at_row_start && (current[14:11] == 4'd0) && (current[16:15] == 2'd0);
  assign misplaced = locked && (lock_now ? (position != '0) : ((row_marker && !at_row_start) || (mfr_marker && !at_origin)));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      position <= '0;
      locked <= 1'b0;
      realigned <= 1'b0;
    end else begin
      position <= next_position(current);
      realigned <= misplaced;
      if (lock_now) begin
        locked <= 1'b1;
      end else if (misplaced) begin
        locked <= 1'b0;
      end
    end
  end

  // expected markers for the port check
  assign expected_row = at_row_start;
  assign expected_spe = current[10:4] >= 7'd3;
  assign expected_mfr = at_origin;

  // lead counters
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lead_position <= '0;
      lead_running <= 1'b0;
    end else begin
      if (locked || lock_now) begin
        if (current == LEAD_RELOAD) begin
          lead_position <= LEAD_START;
          lead_running <= 1'b1;
        end else begin
          lead_position <= next_position(lead_position);
        end
      end else begin
        lead_position <= next_position(lead_position);
        lead_running <= 1'b0;
      end
      if (misplaced) begin
        lead_running <= 1'b0;
      end
    end
  end

  assign lead_row = lead_position[14:11];
  assign lead_column = lead_position[10:4];
  assign lead_slot = lead_position[3:0];

  // egress counters
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      egress_position <= '0;
      egress_running <= 1'b0;
    end else begin
      if (locked || lock_now) begin
        if (current == EGRESS_RELOAD) begin
          egress_position <= '0;
          egress_running <= 1'b1;
        end else begin
          egress_position <= next_position(egress_position);
        end
      end else begin
        egress_position <= next_position(egress_position);
        egress_running <= 1'b0;
      end
      if (misplaced) begin
        egress_running <= 1'b0;
      end
    end
  end

  assign egress_slot = egress_position[3:0];
  assign egress_row = (egress_position[10:4] == 7'd0) && (egress_position[3:0] == 4'd0);
  assign egress_spe = egress_position[10:4] >= 7'd3;
  assign egress_mfr = egress_row && (egress_position[14:11] == 4'd0) && (egress_position[16:15] == 2'd0);

endmodule
