// Egress reorder buffer
module reorder_buffer
  import grooming_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         fill_parity,
  input  logic         fill_vt_column,
  input  logic         fill_start,
  input  logic [23:0]  source_kind,
  input  logic [35:0]  source_port,
  input  logic [47:0]  source_slot,
  input  logic         coarse_valid,
  input  logic [3:0]   coarse_slot,
  input  logic [63:0]  coarse_word,
  input  logic [135:0] fine_bus,
  input  logic [3:0]   egress_slot,
  input  logic         egress_running,
  output logic [7:0]   egress_byte
);

  logic [7:0] entry [2][SLOTS];

  // pick the byte that each entry takes in this cycle
  logic [SLOTS-1:0] hit;
  logic [7:0]       hit_byte [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [1:0] kind;
      logic [2:0] lane;
      logic       fine_entry;
      kind = source_kind[slot*2 +: 2];
      lane = source_port[slot*3 +: 3];
      fine_entry = (kind == SOURCE_VT) && fill_vt_column;
      hit[slot] = 1'b0;
      hit_byte[slot] = '0;
      if (!fine_entry && (kind != SOURCE_ZERO)) begin
        if (coarse_valid && (coarse_slot == source_slot[slot*4 +: 4])) begin
          hit[slot] = 1'b1;
          hit_byte[slot] = coarse_word[lane*8 +: 8];
        end
      end
      if (fine_entry) begin
        for (int bus = 0; bus < 8; bus++) begin
          logic [16:0] fine;
          fine = fine_bus[bus*17 +: 17];
          if (fine[16] && (fine[15:13] == PORT) && (fine[12:9] == slot) && (fine[8] == fill_parity)) begin
            hit[slot] = 1'b1;
            hit_byte[slot] = hit_byte[slot] | fine[7:0];
          end
        end
      end
    end
  end

  // fill one half while the other drains, one clock gate a half
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic gated_clock;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (fill_parity == half),
      .test_enable (test_enable),
      .gated_clock (gated_clock)
    );

    logic [7:0] half_entry [SLOTS];

    always_ff @(posedge gated_clock or negedge reset_n) begin
      if (!reset_n) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          half_entry[slot] <= '0;
        end
      end else if (fill_parity == half) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (hit[slot]) begin
            half_entry[slot] <= hit_byte[slot];
          end else if (fill_start) begin
            half_entry[slot] <= '0;
          end
        end
      end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign entry[half][slot] = half_entry[slot];
    end
  end

  // drain in slot order
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      egress_byte <= '0;
    end else begin
      egress_byte <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (egress_running && (egress_slot == 4'(slot))) begin
          egress_byte <= entry[!fill_parity][slot];
        end
      end
    end
  end

endmodule
