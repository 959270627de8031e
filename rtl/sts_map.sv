// STS map
module sts_map
  import grooming_pkg::*;
#(
  parameter int VT_CAPACITY = 8
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic        write_page,
  input  logic [2:0]  write_port,
  input  logic [3:0]  write_slot,
  input  logic [13:0] write_data,
  input  logic        read_page,
  input  logic [2:0]  read_port,
  input  logic [3:0]  read_slot,
  output logic [13:0] read_data,
  input  logic        swap_request,
  input  logic        lead_running,
  input  logic        frame_end,
  input  logic        fill_page,
  input  logic        fill_page_next,
  output logic        live_page,
  output logic        swap_pending,
  output logic [2:0]  check_result,
  output logic [6:0]  check_entry,
  input  logic        inverse_page,
  output logic [VT_CAPACITY-1:0]   inverse_valid,
  output logic [VT_CAPACITY*3-1:0] inverse_port,
  output logic [VT_CAPACITY*4-1:0] inverse_slot,
  output logic [STS_ENTRIES*2-1:0] source_kind,
  output logic [STS_ENTRIES*3-1:0] source_port,
  output logic [STS_ENTRIES*4-1:0] source_slot
);

  localparam int INDEX_BITS = 4;

  // Entry layout {index[3:0], slot[3:0], port[2:0], type[2:0]}
  logic [13:0] entry [2][PORTS][SLOTS];

  // store both pages, one clock gate a page and port
  for (genvar page = 0; page < 2; page++) begin : g_page
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      logic gated_clock;
      logic port_write;

      assign port_write = write_enable && (write_page == page) && (write_port == port);

      clock_gate u_gate (
        .clock       (clock),
        .enable      (port_write),
        .test_enable (test_enable),
        .gated_clock (gated_clock)
      );

      logic [13:0] slot_entry [SLOTS];

      always_ff @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            slot_entry[slot] <= '0;
          end
        end else begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (port_write && (write_slot == slot)) begin
              slot_entry[slot] <= write_data;
            end
          end
        end
      end

      for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        assign entry[page][port][slot] = slot_entry[slot];
      end
    end
  end

  // read port for the register map, registered
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= '0;
      for (int port = 0; port < PORTS; port++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if ((read_port == 3'(port)) && (read_slot == 4'(slot))) begin
            read_data <= entry[read_page][port][slot];
          end
        end
      end
    end
  end

  // Resolve the byte source of every egress STS-1 on the page that the fill
  // stage uses in the next cycle, and register it, so that the reorder buffers
  // start from flip-flops. Map writes are refused unless they go to the page
  // that is not live and no swap is pending, and then fill_page_next names
  // the live page, so the table can change only when fill_page_next moves and
  // its clock runs only then.
  logic resolved_page;
  logic source_refresh;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      resolved_page <= 1'b0;
    end else begin
      resolved_page <= fill_page_next;
    end
  end

  assign source_refresh = fill_page_next != resolved_page;

  property write_off_fill_page;
    @(posedge clock) disable iff (!reset_n) write_enable |-> (write_page != fill_page_next);
  endproperty
  assert property (write_off_fill_page);

  // one gate for each egress port's part, which stands with its reorder buffer
  for (genvar port = 0; port < PORTS; port++) begin : g_source
    logic                port_clock;
    logic [SLOTS*2-1:0]  kind;
    logic [SLOTS*3-1:0]  from_port;
    logic [SLOTS*4-1:0]  from_slot;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (source_refresh),
      .test_enable (test_enable),
      .gated_clock (port_clock)
    );

    always_ff @(posedge port_clock or negedge reset_n) begin
      if (!reset_n) begin
        kind <= '0;
        from_port <= '0;
        from_slot <= '0;
      end else begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          logic [13:0] first;
          logic [13:0] head;
          logic [13:0] own;
          first = entry[fill_page_next][port][0];
          head = entry[fill_page_next][port][slot % 4];
          own = entry[fill_page_next][port][slot];
          kind[slot*2 +: 2] <= SOURCE_ZERO;
          from_port[slot*3 +: 3] <= own[5:3];
          from_slot[slot*4 +: 4] <= own[9:6];
          if (first[2:0] == TYPE_STS12C) begin
            kind[slot*2 +: 2] <= SOURCE_COARSE;
            from_port[slot*3 +: 3] <= first[5:3];
            from_slot[slot*4 +: 4] <= 4'(slot);
          end else if (head[2:0] == TYPE_STS3C) begin
            kind[slot*2 +: 2] <= SOURCE_COARSE;
            from_port[slot*3 +: 3] <= head[5:3];
            from_slot[slot*4 +: 4] <= head[9:6] + 4'(slot - slot % 4);
          end else if (own[2:0] == TYPE_STS1) begin
            kind[slot*2 +: 2] <= SOURCE_COARSE;
          end else if (own[2:0] == TYPE_VT) begin
            kind[slot*2 +: 2] <= SOURCE_VT;
          end
        end
      end
    end

    assign source_kind[port*SLOTS*2 +: SLOTS*2] = kind;
    assign source_port[port*SLOTS*3 +: SLOTS*3] = from_port;
    assign source_slot[port*SLOTS*4 +: SLOTS*4] = from_slot;
  end

  // page check and swap
  typedef enum logic [1:0] {
    SWAP_IDLE,
    SWAP_CHECK,
    SWAP_ARMED
  } swap_state_t;

  swap_state_t swap_state;
  logic [2:0]  check_port;
  logic [3:0]  check_slot;
  logic        standby_page;
  logic [13:0] checked;
  logic [13:0] checked_first;
  logic [13:0] checked_head;

  logic        checked_ignored;
  logic [2:0]  checked_fault;
  logic [INDEX_BITS-1:0] checked_index;
  logic        inverse_set_valid [2][VT_CAPACITY];
  logic [2:0]  inverse_set_port [2][VT_CAPACITY];
  logic [3:0]  inverse_set_slot [2][VT_CAPACITY];
  logic        last_entry;
  logic        index_taken;
  logic        reading;
  logic        held_valid;
  logic        held_last;
  logic [2:0]  held_port;
  logic [3:0]  held_slot;

  assign standby_page = !live_page;
  assign last_entry = (check_port == 3'd7) && (check_slot == 4'd11);

  // read one entry a cycle, judge it in the next
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      held_last <= 1'b0;
      held_port <= '0;
      held_slot <= '0;
      checked <= '0;
      checked_first <= '0;
      checked_head <= '0;
    end else begin
      held_valid <= reading && (checked_fault == CHECK_PASSED);
      held_last <= last_entry;
      held_port <= check_port;
      held_slot <= check_slot;
      checked <= '0;
      for (int port = 0; port < PORTS; port++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if ((check_port == 3'(port)) && (check_slot == 4'(slot))) begin
            checked <= entry[standby_page][port][slot];
          end
        end
      end
      checked_first <= entry[standby_page][check_port][0];
      checked_head <= entry[standby_page][check_port][check_slot[1:0]];
    end
  end

  assign checked_index = checked[13:10];

  // skip members of an STS-12c or STS-3c
  assign checked_ignored = !held_valid || ((held_slot != 4'd0) && (checked_first[2:0] == TYPE_STS12C)) || ((held_slot >= 4'd4) && (checked_head[2:0] == TYPE_STS3C));

  always_comb begin
    index_taken = 1'b0;
    for (int index = 0; index < VT_CAPACITY; index++) begin
      if ((checked_index == index) && inverse_set_valid[standby_page][index]) begin
        index_taken = 1'b1;
      end
    end
  end

  always_comb begin
    checked_fault = CHECK_PASSED;
    if (!checked_ignored) begin
      if ((checked[2:0] > TYPE_VT) || ((checked[2:0] == TYPE_STS3C) && (held_slot >= 4'd4)) || ((checked[2:0] == TYPE_STS12C) && (held_slot != 4'd0))) begin
        checked_fault = CHECK_TYPE;
      end else if ((checked[2:0] == TYPE_STS3C) && (checked[9:6] > 4'd3)) begin
        checked_fault = CHECK_HEAD_SLOT;
      end else if (((checked[2:0] == TYPE_STS1) || (checked[2:0] == TYPE_VT)) && (checked[9:6] > 4'd11)) begin
        checked_fault = CHECK_SOURCE_SLOT;
      end else if ((checked[2:0] == TYPE_VT) && (32'(checked_index) >= VT_CAPACITY)) begin
        checked_fault = CHECK_INDEX_RANGE;
      end else if ((checked[2:0] == TYPE_VT) && index_taken) begin
        checked_fault = CHECK_INDEX_REUSED;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      swap_state <= SWAP_IDLE;
      live_page <= 1'b0;
      check_port <= '0;
      check_slot <= '0;
      check_result <= CHECK_PASSED;
      check_entry <= '0;
      reading <= 1'b0;
    end else begin
      case (swap_state)
        SWAP_IDLE: begin
          if (swap_request) begin
            swap_state <= SWAP_CHECK;
            check_port <= '0;
            check_slot <= '0;
            check_result <= CHECK_PASSED;
            check_entry <= '0;
            reading <= 1'b1;
          end
        end
        SWAP_CHECK: begin
          if (checked_fault != CHECK_PASSED) begin
            swap_state <= SWAP_IDLE;
            check_result <= checked_fault;
            check_entry <= {held_port, held_slot};
            reading <= 1'b0;
          end else if (held_valid && held_last) begin
            swap_state <= SWAP_ARMED;
          end else if (last_entry) begin
            reading <= 1'b0;
          end else if (check_slot == 4'd11) begin
            check_slot <= '0;
            check_port <= check_port + 3'd1;
          end else begin
            check_slot <= check_slot + 4'd1;
          end
        end
        SWAP_ARMED: begin
          // switch just before the first lookup of an egress frame
          if (frame_end || !lead_running) begin
            swap_state <= SWAP_IDLE;
            live_page <= !live_page;
          end
        end
        default: begin
          swap_state <= SWAP_IDLE;
        end
      endcase
    end
  end

  assign swap_pending = (swap_state != SWAP_IDLE) || (fill_page != live_page);

  // build the inverse table of the checked page
  logic inverse_write;
  logic inverse_clock;

  assign inverse_write = ((swap_state == SWAP_IDLE) && swap_request) || ((swap_state == SWAP_CHECK) && !checked_ignored && (checked[2:0] == TYPE_VT) && (checked_fault == CHECK_PASSED));

  clock_gate u_inverse_gate (
    .clock       (clock),
    .enable      (inverse_write),
    .test_enable (test_enable),
    .gated_clock (inverse_clock)
  );

  always_ff @(posedge inverse_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int page = 0; page < 2; page++) begin
        for (int index = 0; index < VT_CAPACITY; index++) begin
          inverse_set_valid[page][index] <= 1'b0;
          inverse_set_port[page][index] <= '0;
          inverse_set_slot[page][index] <= '0;
        end
      end
    end else begin
      if ((swap_state == SWAP_IDLE) && swap_request) begin
        for (int index = 0; index < VT_CAPACITY; index++) begin
          inverse_set_valid[standby_page][index] <= 1'b0;
        end
      end
      if ((swap_state == SWAP_CHECK) && !checked_ignored && (checked[2:0] == TYPE_VT) && (checked_fault == CHECK_PASSED)) begin
        for (int index = 0; index < VT_CAPACITY; index++) begin
          if (checked_index == index) begin
            inverse_set_valid[standby_page][index] <= 1'b1;
            inverse_set_port[standby_page][index] <= held_port;
            inverse_set_slot[standby_page][index] <= held_slot;
          end
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < VT_CAPACITY; index++) begin
      inverse_valid[index] = inverse_set_valid[inverse_page][index];
      inverse_port[index*3 +: 3] = inverse_set_port[inverse_page][index];
      inverse_slot[index*4 +: 4] = inverse_set_slot[inverse_page][index];
    end
  end

endmodule
