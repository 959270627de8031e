// Configuration bridge, core_clk side
module config_bridge
  import grooming_pkg::*;
#(
  parameter int VT_CAPACITY = 8
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        request,
  input  logic [9:0]  held_address,
  input  logic [31:0] held_wdata,
  input  logic        held_write,
  output logic        acknowledge,
  output logic        core_ready,
  input  logic        vt_cleared,
  output logic [31:0] answer_rdata,
  output logic        answer_error,
  output logic        sts_write_enable,
  output logic        sts_page,
  output logic [2:0]  sts_port,
  output logic [3:0]  sts_slot,
  output logic [13:0] sts_write_data,
  input  logic [13:0] sts_read_data,
  output logic        vt_access_enable,
  output logic        vt_access_write,
  output logic        vt_access_page,
  output logic [7:0]  vt_access_address,
  output logic [31:0] vt_access_wdata,
  input  logic [31:0] vt_access_rdata,
  output logic        swap_request,
  input  logic        live_page,
  input  logic        active_page,
  input  logic        active_page_change,
  input  logic        swap_pending,
  input  logic [2:0]  check_result,
  input  logic [6:0]  check_entry,
  input  logic        locked,
  input  logic        egress_running,
  input  logic        realigned,
  input  logic [7:0]  misaligned,
  input  logic        missed_valid,
  input  logic [4:0]  missed_count
);

  localparam logic [31:0] IDENTITY = {16'h4753, 8'h02, 8'(VT_CAPACITY)};

  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_CAPTURE,
    BRIDGE_DECODE,
    BRIDGE_VT_ACCESS,
    BRIDGE_VT_WAIT,
    BRIDGE_ANSWERED
  } bridge_state_t;

  bridge_state_t state;
  logic        request_sync;
  logic        accept;
  logic [1:0]  wait_count;
  logic        decode;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_write;
  logic        region_register;
  logic        region_sts;
  logic        region_vt;
  logic [7:0]  register_index;
  logic        sts_slot_valid;
  logic        map_page;
  logic        map_write_refused;
  logic [7:0]  misaligned_sticky;
  logic        missed_sticky;
  logic        realigned_sticky;
  logic        swap_done;
  logic [31:0] missed_total;
  logic [16:0] missed_low_sum;
  logic        missed_carry;
  logic [31:0] status;
  logic        status_clear;
  logic        missed_clear;

  synchronizer u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // take a request only once the core is ready
  assign accept = (state == BRIDGE_IDLE) && request_sync && core_ready;

  // copy the held access into core registers as it starts
  always_ff @(posedge clock) begin
    if (accept) begin
      access_address <= held_address;
      access_wdata <= held_wdata;
      access_write <= held_write;
    end
  end

  // Decode one cycle after the copy, once the map read is registered, and once
  // the missed count is whole, so a read never sees the cycle in which its
  // upper half catches up.
  assign decode = (state == BRIDGE_DECODE) && !missed_carry;
  assign region_register = (access_address[9:8] == 2'b00);
  assign region_sts = (access_address[9:8] == 2'b01);
  assign region_vt = access_address[9];
  assign register_index = access_address[7:0];
  assign sts_page = access_address[7];
  assign sts_port = access_address[6:4];
  assign sts_slot = access_address[3:0];
  assign sts_slot_valid = (access_address[3:0] <= 4'd11);
  assign map_page = region_vt ? access_address[8] : access_address[7];
  assign map_write_refused = (map_page == live_page) || swap_pending;

  // STS entry as the register map shows it
  assign sts_write_data = {access_wdata[19:16], access_wdata[11:8], access_wdata[6:4], access_wdata[2:0]};

  assign sts_write_enable = decode && access_write && region_sts && sts_slot_valid && !map_write_refused;
  assign swap_request = decode && access_write && region_register && (register_index == 8'd1) && access_wdata[0] && !swap_pending;
  assign status_clear = decode && access_write && region_register && (register_index == 8'd2);
  assign missed_clear = decode && access_write && region_register && (register_index == 8'd3);

  assign vt_access_enable = (state == BRIDGE_VT_ACCESS);
  assign vt_access_write = access_write;
  assign vt_access_page = access_address[8];
  assign vt_access_address = access_address[7:0];
  assign vt_access_wdata = access_wdata;

  assign status = {1'b0, check_entry, 5'd0, swap_done, realigned_sticky, missed_sticky, misaligned_sticky, 1'b0, check_result, egress_running, locked, swap_pending, active_page};

  // serve one access a handshake
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= BRIDGE_IDLE;
      acknowledge <= 1'b0;
      wait_count <= '0;
    end else begin
      case (state)
        BRIDGE_IDLE: begin
          if (accept) begin
            state <= BRIDGE_CAPTURE;
          end
        end
        BRIDGE_CAPTURE: begin
          state <= BRIDGE_DECODE;
        end
        BRIDGE_DECODE: begin
          if (decode) begin
            if (region_vt && !(access_write && map_write_refused)) begin
              state <= BRIDGE_VT_ACCESS;
            end else begin
              acknowledge <= 1'b1;
              state <= BRIDGE_ANSWERED;
            end
          end
        end
        BRIDGE_VT_ACCESS: begin
          wait_count <= 2'd0;
          state <= BRIDGE_VT_WAIT;
        end
        BRIDGE_VT_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            acknowledge <= 1'b1;
            state <= BRIDGE_ANSWERED;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  // The answer is loaded only while the acknowledge is low (at the decode and,
  // for a VT access, again as the acknowledge rises) and held while it is
  // high, when the APB side reads it. It has no reset, like the held access
  // on the APB side: a core reset clears the acknowledge, but the APB side may
  // still see it high through its synchronizer for up to two apb_clk edges
  // and load the answer then.
  always_ff @(posedge clock) begin
    if (decode) begin
      answer_rdata <= '0;
      answer_error <= 1'b0;
      if (region_vt) begin
        if (access_write && map_write_refused) begin
          answer_error <= 1'b1;
        end
      end else if (region_sts) begin
        if (!sts_slot_valid || (access_write && map_write_refused)) begin
          answer_error <= 1'b1;
        end else if (!access_write) begin
          answer_rdata <= {12'd0, sts_read_data[13:10], 4'd0, sts_read_data[9:6], 1'b0, sts_read_data[5:3], 1'b0, sts_read_data[2:0]};
        end
      end else begin
        case (register_index)
          8'd0: begin
            answer_error <= access_write;
            answer_rdata <= access_write ? 32'd0 : IDENTITY;
          end
          8'd1: begin
            answer_error <= access_write && access_wdata[0] && swap_pending;
          end
          8'd2: begin
            answer_rdata <= access_write ? 32'd0 : status;
          end
          8'd3: begin
            answer_rdata <= access_write ? 32'd0 : missed_total;
          end
          default: begin
            answer_error <= 1'b1;
          end
        endcase
      end
    end else if ((state == BRIDGE_VT_WAIT) && (wait_count == 2'd2)) begin
      answer_rdata <= access_write ? 32'd0 : vt_access_rdata;
    end
  end

  // flag the core ready once the VT pages are clear
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= vt_cleared;
    end
  end

  // add the missed count in two halves, the carry one cycle later
  assign missed_low_sum = {1'b0, missed_total[15:0]} + 17'(missed_count);

  // sticky status and the missed count
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      misaligned_sticky <= '0;
      missed_sticky <= 1'b0;
      realigned_sticky <= 1'b0;
      swap_done <= 1'b0;
      missed_total <= '0;
      missed_carry <= 1'b0;
    end else begin
      if (status_clear) begin
        misaligned_sticky <= misaligned | (misaligned_sticky & ~access_wdata[15:8]);
        missed_sticky <= (missed_valid && (missed_count != '0)) || (missed_sticky && !access_wdata[16]);
        realigned_sticky <= realigned || (realigned_sticky && !access_wdata[17]);
        swap_done <= active_page_change || (swap_done && !access_wdata[18]);
      end else begin
        misaligned_sticky <= misaligned_sticky | misaligned;
        missed_sticky <= missed_sticky || (missed_valid && (missed_count != '0));
        realigned_sticky <= realigned_sticky || realigned;
        swap_done <= swap_done || active_page_change;
      end
      missed_carry <= 1'b0;
      if (missed_clear) begin
        missed_total <= '0;
      end else if (missed_carry) begin
        if (&missed_total[31:16]) begin
          missed_total <= '1;
        end else begin
          missed_total[31:16] <= missed_total[31:16] + 16'd1;
        end
      end else if (missed_valid && !(&missed_total)) begin
        missed_total[15:0] <= missed_low_sum[15:0];
        missed_carry <= missed_low_sum[16];
      end
    end
  end

endmodule
