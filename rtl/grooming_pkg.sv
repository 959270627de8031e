// Grooming switch constants
package grooming_pkg;

  localparam int SLOTS = 12;
  localparam int COLUMNS = 90;
  localparam int ROWS = 9;
  localparam int FRAMES = 4;
  localparam int PORTS = 8;
  localparam int BANKS = 4;
  localparam int STS_ENTRIES = PORTS * SLOTS;

  // STS map entry types
  localparam logic [2:0] TYPE_UNEQUIPPED = 3'd0;
  localparam logic [2:0] TYPE_STS1 = 3'd1;
  localparam logic [2:0] TYPE_STS3C = 3'd2;
  localparam logic [2:0] TYPE_STS12C = 3'd3;
  localparam logic [2:0] TYPE_VT = 3'd4;

  // Resolved byte sources
  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_COARSE = 2'd1;
  localparam logic [1:0] SOURCE_VT = 2'd2;

  // Page check results
  localparam logic [2:0] CHECK_PASSED = 3'd0;
  localparam logic [2:0] CHECK_TYPE = 3'd1;
  localparam logic [2:0] CHECK_HEAD_SLOT = 3'd2;
  localparam logic [2:0] CHECK_SOURCE_SLOT = 3'd3;
  localparam logic [2:0] CHECK_INDEX_RANGE = 3'd4;
  localparam logic [2:0] CHECK_INDEX_REUSED = 3'd5;

  // Position word {frame[1:0], row[3:0], column[6:0], slot[3:0]}
  localparam int POSITION_BITS = 17;

  function automatic logic [16:0] next_position(input logic [16:0] position);
    logic [1:0] frame;
    logic [3:0] row;
    logic [6:0] column;
    logic [3:0] slot;
    frame = position[16:15];
    row = position[14:11];
    column = position[10:4];
    slot = position[3:0];
    if (slot != 4'd11) begin
      slot = slot + 4'd1;
    end else begin
      slot = 4'd0;
      if (column != 7'd89) begin
        column = column + 7'd1;
      end else begin
        column = 7'd0;
        if (row != 4'd8) begin
          row = row + 4'd1;
        end else begin
          row = 4'd0;
          frame = frame + 2'd1;
        end
      end
    end
    return {frame, row, column, slot};
  endfunction

  function automatic logic is_vt_column(input logic [6:0] column);
    return (column >= 7'd4) && (column != 7'd32) && (column != 7'd61);
  endfunction

  // VT position (group + 7 * member) carried by a VT column
  function automatic logic [4:0] vt_position(input logic [6:0] column);
    logic [6:0] offset;
    if (column >= 7'd62) begin
      offset = column - 7'd62;
    end else if (column >= 7'd33) begin
      offset = column - 7'd33;
    end else begin
      offset = column - 7'd4;
    end
    return offset[4:0];
  endfunction

endpackage
