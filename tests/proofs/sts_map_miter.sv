// STS map miter
module sts_map_miter
  import grooming_pkg::*;
(
  input logic        reset_n,
  input logic        test_enable,
  input logic        write_enable,
  input logic        write_page,
  input logic [2:0]  write_port,
  input logic [3:0]  write_slot,
  input logic [13:0] write_data,
  input logic        read_page,
  input logic [2:0]  read_port,
  input logic [3:0]  read_slot,
  input logic        swap_request,
  input logic        lead_running,
  input logic        frame_end,
  input logic        fill_page,
  input logic        fill_page_next,
  input logic        inverse_page
);

  localparam int VT_CAPACITY = 8;

  logic clock;

  proof_clock u_clock (
    .clock (clock)
  );

  // original and mutated map on the same inputs
  logic [13:0]                read_data [2];
  logic                       live_page [2];
  logic                       swap_pending [2];
  logic [2:0]                 check_result [2];
  logic [6:0]                 check_entry [2];
  logic [VT_CAPACITY-1:0]     inverse_valid [2];
  logic [VT_CAPACITY*3-1:0]   inverse_port [2];
  logic [VT_CAPACITY*4-1:0]   inverse_slot [2];
  logic [STS_ENTRIES*2-1:0]   source_kind [2];
  logic [STS_ENTRIES*3-1:0]   source_port [2];
  logic [STS_ENTRIES*4-1:0]   source_slot [2];

  sts_map #(
    .VT_CAPACITY (VT_CAPACITY)
  ) original (
    .clock          (clock),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .write_enable   (write_enable),
    .write_page     (write_page),
    .write_port     (write_port),
    .write_slot     (write_slot),
    .write_data     (write_data),
    .read_page      (read_page),
    .read_port      (read_port),
    .read_slot      (read_slot),
    .read_data      (read_data[0]),
    .swap_request   (swap_request),
    .lead_running   (lead_running),
    .frame_end      (frame_end),
    .fill_page      (fill_page),
    .fill_page_next (fill_page_next),
    .live_page      (live_page[0]),
    .swap_pending   (swap_pending[0]),
    .check_result   (check_result[0]),
    .check_entry    (check_entry[0]),
    .inverse_page   (inverse_page),
    .inverse_valid  (inverse_valid[0]),
    .inverse_port   (inverse_port[0]),
    .inverse_slot   (inverse_slot[0]),
    .source_kind    (source_kind[0]),
    .source_port    (source_port[0]),
    .source_slot    (source_slot[0])
  );

  sts_map_mutant #(
    .VT_CAPACITY (VT_CAPACITY)
  ) mutant (
    .clock          (clock),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .write_enable   (write_enable),
    .write_page     (write_page),
    .write_port     (write_port),
    .write_slot     (write_slot),
    .write_data     (write_data),
    .read_page      (read_page),
    .read_port      (read_port),
    .read_slot      (read_slot),
    .read_data      (read_data[1]),
    .swap_request   (swap_request),
    .lead_running   (lead_running),
    .frame_end      (frame_end),
    .fill_page      (fill_page),
    .fill_page_next (fill_page_next),
    .live_page      (live_page[1]),
    .swap_pending   (swap_pending[1]),
    .check_result   (check_result[1]),
    .check_entry    (check_entry[1]),
    .inverse_page   (inverse_page),
    .inverse_valid  (inverse_valid[1]),
    .inverse_port   (inverse_port[1]),
    .inverse_slot   (inverse_slot[1]),
    .source_kind    (source_kind[1]),
    .source_port    (source_port[1]),
    .source_slot    (source_slot[1])
  );

  // every output
  always_comb begin
    assert (read_data[1] == read_data[0]);
    assert (live_page[1] == live_page[0]);
    assert (swap_pending[1] == swap_pending[0]);
    assert (check_result[1] == check_result[0]);
    assert (check_entry[1] == check_entry[0]);
    assert (inverse_valid[1] == inverse_valid[0]);
    assert (inverse_port[1] == inverse_port[0]);
    assert (inverse_slot[1] == inverse_slot[0]);
    assert (source_kind[1] == source_kind[0]);
    assert (source_port[1] == source_port[0]);
    assert (source_slot[1] == source_slot[0]);
  end

`ifndef OUTPUTS_ONLY
  // Invariant that makes the outputs inductive over two clock cycles. The two
  // copies hold the same pages, inverse tables and check state. check_slot
  // may differ only while idle, and what was read at it only while held_valid
  // is low, which it is in every idle cycle. swap_state codes are 0 idle,
  // 1 check and 2 armed.
  always_comb begin
    for (int page = 0; page < 2; page++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          assert (mutant.entry[page][port][slot] == original.entry[page][port][slot]);
        end
      end
      for (int index = 0; index < VT_CAPACITY; index++) begin
        assert (mutant.inverse_set_valid[page][index] == original.inverse_set_valid[page][index]);
        assert (mutant.inverse_set_port[page][index] == original.inverse_set_port[page][index]);
        assert (mutant.inverse_set_slot[page][index] == original.inverse_set_slot[page][index]);
      end
    end
    assert (mutant.resolved_page == original.resolved_page);
    assert (mutant.swap_state == original.swap_state);
    assert (mutant.check_port == original.check_port);
    assert (mutant.reading == original.reading);
    assert (mutant.held_valid == original.held_valid);
    assert (mutant.held_port == original.held_port);
    assert (original.swap_state != 2'd3);
    assert (!original.reading || (original.swap_state == 2'd1));
    assert (!original.held_valid || (original.swap_state == 2'd1));
    if (original.swap_state != 2'd0) begin
      assert (mutant.check_slot == original.check_slot);
    end
    if (original.held_valid) begin
      assert (mutant.held_slot == original.held_slot);
      assert (mutant.held_last == original.held_last);
      assert (mutant.checked == original.checked);
      assert (mutant.checked_first == original.checked_first);
      assert (mutant.checked_head == original.checked_head);
    end
  end
`endif

endmodule
