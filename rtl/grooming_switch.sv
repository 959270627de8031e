// STS-96 grooming switch
module grooming_switch
  import grooming_pkg::*;
#(
  parameter int VT_CAPACITY = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] ing_data,
  input  logic [7:0]  ing_row,
  input  logic [7:0]  ing_spe,
  input  logic [7:0]  ing_mfr,
  output logic [63:0] egr_data,
  output logic [7:0]  egr_row,
  output logic [7:0]  egr_spe,
  output logic [7:0]  egr_mfr,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  reset_synchronizer u_core_reset (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_apb_reset (
    .clock       (apb_clk),
    .reset_in_n  (apb_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_reset_n)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // ingress and time base
  logic [63:0] write_word;
  logic [9:0]  write_address;
  logic        row_marker;
  logic        mfr_marker;
  logic [7:0]  misaligned;
  logic        locked;
  logic        realigned;
  logic        expected_row;
  logic        expected_spe;
  logic        expected_mfr;
  logic [3:0]  lead_slot;
  logic [6:0]  lead_column;
  logic [3:0]  lead_row;
  logic        lead_running;
  logic [3:0]  egress_slot;
  logic        egress_running;
  logic        egress_row;
  logic        egress_spe;
  logic        egress_mfr;

  ingress u_ingress (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .ing_data      (ing_data),
    .ing_row       (ing_row),
    .ing_spe       (ing_spe),
    .ing_mfr       (ing_mfr),
    .locked        (locked),
    .expected_row  (expected_row),
    .expected_spe  (expected_spe),
    .expected_mfr  (expected_mfr),
    .write_word    (write_word),
    .write_address (write_address),
    .row_marker    (row_marker),
    .mfr_marker    (mfr_marker),
    .misaligned    (misaligned)
  );

  time_base u_time_base (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .row_marker     (row_marker),
    .mfr_marker     (mfr_marker),
    .locked         (locked),
    .realigned      (realigned),
    .expected_row   (expected_row),
    .expected_spe   (expected_spe),
    .expected_mfr   (expected_mfr),
    .lead_slot      (lead_slot),
    .lead_column    (lead_column),
    .lead_row       (lead_row),
    .lead_running   (lead_running),
    .egress_slot    (egress_slot),
    .egress_running (egress_running),
    .egress_row     (egress_row),
    .egress_spe     (egress_spe),
    .egress_mfr     (egress_mfr)
  );

  // maps
  logic        sts_write_enable;
  logic        sts_page;
  logic [2:0]  sts_port;
  logic [3:0]  sts_slot;
  logic [13:0] sts_write_data;
  logic [13:0] sts_read_data;
  logic        swap_request;
  logic        frame_end;
  logic        live_page;
  logic        swap_pending;
  logic [2:0]  check_result;
  logic [6:0]  check_entry;
  logic        inverse_page;
  logic [VT_CAPACITY-1:0]   inverse_valid;
  logic [VT_CAPACITY*3-1:0] inverse_port;
  logic [VT_CAPACITY*4-1:0] inverse_slot;
  logic [STS_ENTRIES*2-1:0] source_kind;
  logic [STS_ENTRIES*3-1:0] source_port;
  logic [STS_ENTRIES*4-1:0] source_slot;
  logic        fill_parity;
  logic        fill_vt_column;
  logic        fill_page;
  logic        fill_page_next;
  logic        fill_page_change;
  logic        fill_start;

  // swap one cycle before the first window of a frame is latched
  assign frame_end = (lead_row == 4'd8) && (lead_column == 7'd89) && (lead_slot == 4'd10);

  sts_map #(
    .VT_CAPACITY (VT_CAPACITY)
  ) u_sts_map (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .test_enable   (scan_en),
    .write_enable  (sts_write_enable),
    .write_page    (sts_page),
    .write_port    (sts_port),
    .write_slot    (sts_slot),
    .write_data    (sts_write_data),
    .read_page     (sts_page),
    .read_port     (sts_port),
    .read_slot     (sts_slot),
    .read_data     (sts_read_data),
    .swap_request  (swap_request),
    .lead_running  (lead_running),
    .frame_end     (frame_end),
    .fill_page      (fill_page),
    .fill_page_next (fill_page_next),
    .live_page     (live_page),
    .swap_pending  (swap_pending),
    .check_result  (check_result),
    .check_entry   (check_entry),
    .inverse_page  (inverse_page),
    .inverse_valid (inverse_valid),
    .inverse_port  (inverse_port),
    .inverse_slot  (inverse_slot),
    .source_kind   (source_kind),
    .source_port   (source_port),
    .source_slot   (source_slot)
  );

  logic        lookup_enable;
  logic        lookup_page;
  logic [7:0]  lookup_address;
  logic [31:0] lookup_data;
  logic        vt_access_enable;
  logic        vt_access_write;
  logic        vt_access_page;
  logic [7:0]  vt_access_address;
  logic [31:0] vt_access_wdata;
  logic [31:0] vt_access_rdata;
  logic        vt_cleared;

  vt_map u_vt_map (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .lookup_enable  (lookup_enable),
    .lookup_page    (lookup_page),
    .lookup_address (lookup_address),
    .lookup_data    (lookup_data),
    .access_enable  (vt_access_enable),
    .access_write   (vt_access_write),
    .access_page    (vt_access_page),
    .access_address (vt_access_address),
    .access_wdata   (vt_access_wdata),
    .access_rdata   (vt_access_rdata),
    .cleared        (vt_cleared)
  );

  // fine requests and grants
  logic [1:0]  request_write;
  logic [7:0]  request_index;
  logic [3:0]  request_bank;
  logic [15:0] request_row;
  logic [5:0]  request_lane;
  logic [5:0]  request_port;
  logic [7:0]  request_slot;
  logic        grant_active;
  logic        grant_parity;

  address_generator #(
    .VT_CAPACITY (VT_CAPACITY)
  ) u_address_generator (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .lead_slot      (lead_slot),
    .lead_column    (lead_column),
    .lead_running   (lead_running),
    .write_address  (write_address),
    .live_page      (live_page),
    .inverse_page   (inverse_page),
    .inverse_valid  (inverse_valid),
    .inverse_port   (inverse_port),
    .inverse_slot   (inverse_slot),
    .lookup_enable  (lookup_enable),
    .lookup_page    (lookup_page),
    .lookup_address (lookup_address),
    .lookup_data    (lookup_data),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_bank   (request_bank),
    .request_row    (request_row),
    .request_lane   (request_lane),
    .request_port   (request_port),
    .request_slot   (request_slot),
    .grant_active   (grant_active),
    .grant_parity   (grant_parity),
    .fill_parity    (fill_parity),
    .fill_vt_column (fill_vt_column),
    .fill_page      (fill_page),
    .fill_page_next (fill_page_next),
    .fill_page_change (fill_page_change),
    .fill_start     (fill_start)
  );

  logic [3:0]  port0_read;
  logic [3:0]  port0_coarse;
  logic [31:0] port0_row;
  logic [43:0] port0_tag;
  logic [3:0]  port1_read;
  logic [31:0] port1_row;
  logic [43:0] port1_tag;
  logic        missed_valid;
  logic [4:0]  missed_count;

  read_scheduler #(
    .VT_CAPACITY (VT_CAPACITY)
  ) u_read_scheduler (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .test_enable   (scan_en),
    .lead_slot     (lead_slot),
    .grant_active  (grant_active),
    .grant_parity  (grant_parity),
    .write_address (write_address),
    .request_write (request_write),
    .request_index (request_index),
    .request_bank  (request_bank),
    .request_row   (request_row),
    .request_lane  (request_lane),
    .request_port  (request_port),
    .request_slot  (request_slot),
    .port0_read    (port0_read),
    .port0_coarse  (port0_coarse),
    .port0_row     (port0_row),
    .port0_tag     (port0_tag),
    .port1_read    (port1_read),
    .port1_row     (port1_row),
    .port1_tag     (port1_tag),
    .missed_valid  (missed_valid),
    .missed_count  (missed_count)
  );

  // ring and crossbar
  logic [135:0] fine_bus;
  logic [3:0]   bank_coarse_valid;
  logic [15:0]  bank_coarse_slot;
  logic [255:0] bank_coarse_word;
  logic         coarse_valid;
  logic [3:0]   coarse_slot;
  logic [63:0]  coarse_word;

  ring_buffer u_ring_buffer (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .test_enable   (scan_en),
    .write_address (write_address),
    .write_word    (write_word),
    .port0_read    (port0_read),
    .port0_coarse  (port0_coarse),
    .port0_row     (port0_row),
    .port0_tag     (port0_tag),
    .port1_read    (port1_read),
    .port1_row     (port1_row),
    .port1_tag     (port1_tag),
    .fine_bus      (fine_bus),
    .coarse_valid  (bank_coarse_valid),
    .coarse_slot   (bank_coarse_slot),
    .coarse_word   (bank_coarse_word)
  );

  byte_crossbar u_byte_crossbar (
    .bank_coarse_valid (bank_coarse_valid),
    .bank_coarse_slot  (bank_coarse_slot),
    .bank_coarse_word  (bank_coarse_word),
    .coarse_valid      (coarse_valid),
    .coarse_slot       (coarse_slot),
    .coarse_word       (coarse_word)
  );

  // reorder buffers and egress registers
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    reorder_buffer #(
      .PORT (port)
    ) u_reorder (
      .clock          (core_clk),
      .reset_n        (core_reset_n),
      .test_enable    (scan_en),
      .fill_parity    (fill_parity),
      .fill_vt_column (fill_vt_column),
      .fill_start     (fill_start),
      .source_kind    (source_kind[port*SLOTS*2 +: SLOTS*2]),
      .source_port    (source_port[port*SLOTS*3 +: SLOTS*3]),
      .source_slot    (source_slot[port*SLOTS*4 +: SLOTS*4]),
      .coarse_valid   (coarse_valid),
      .coarse_slot    (coarse_slot),
      .coarse_word    (coarse_word),
      .fine_bus       (fine_bus),
      .egress_slot    (egress_slot),
      .egress_running (egress_running),
      .egress_byte    (egr_data[port*8 +: 8])
    );
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      egr_row <= '0;
      egr_spe <= '0;
      egr_mfr <= '0;
    end else begin
      egr_row <= {PORTS{egress_running && egress_row}};
      egr_spe <= {PORTS{egress_running && egress_spe}};
      egr_mfr <= {PORTS{egress_running && egress_mfr}};
    end
  end

  // configuration
  logic        request;
  logic [9:0]  held_address;
  logic [31:0] held_wdata;
  logic        held_write;
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] answer_rdata;
  logic        answer_error;

  apb_interface u_apb_interface (
    .clock        (apb_clk),
    .reset_n      (apb_reset_n),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .request      (request),
    .held_address (held_address),
    .held_wdata   (held_wdata),
    .held_write   (held_write),
    .acknowledge  (acknowledge),
    .core_ready   (core_ready),
    .answer_rdata (answer_rdata),
    .answer_error (answer_error)
  );

  config_bridge #(
    .VT_CAPACITY (VT_CAPACITY)
  ) u_config_bridge (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .request           (request),
    .held_address      (held_address),
    .held_wdata        (held_wdata),
    .held_write        (held_write),
    .acknowledge       (acknowledge),
    .core_ready        (core_ready),
    .vt_cleared        (vt_cleared),
    .answer_rdata      (answer_rdata),
    .answer_error      (answer_error),
    .sts_write_enable  (sts_write_enable),
    .sts_page          (sts_page),
    .sts_port          (sts_port),
    .sts_slot          (sts_slot),
    .sts_write_data    (sts_write_data),
    .sts_read_data     (sts_read_data),
    .vt_access_enable  (vt_access_enable),
    .vt_access_write   (vt_access_write),
    .vt_access_page    (vt_access_page),
    .vt_access_address (vt_access_address),
    .vt_access_wdata   (vt_access_wdata),
    .vt_access_rdata   (vt_access_rdata),
    .swap_request      (swap_request),
    .live_page         (live_page),
    .active_page       (fill_page),
    .active_page_change (fill_page_change),
    .swap_pending      (swap_pending),
    .check_result      (check_result),
    .check_entry       (check_entry),
    .locked            (locked),
    .egress_running    (egress_running),
    .realigned         (realigned),
    .misaligned        (misaligned),
    .missed_valid      (missed_valid),
    .missed_count      (missed_count)
  );

endmodule
