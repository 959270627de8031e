// APB slave, apb_clk side
module apb_interface (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [9:0]  held_address,
  output logic [31:0] held_wdata,
  output logic        held_write,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] answer_rdata,
  input  logic        answer_error
);

  typedef enum logic [2:0] {
    APB_IDLE,
    APB_WAIT_ACKNOWLEDGE,
    APB_WAIT_RELEASE,
    APB_DONE
  } apb_state_t;

  apb_state_t state;
  logic       select;
  logic       enable;
  logic       write;
  logic [9:0] address;
  logic [31:0] wdata;
  logic       acknowledge_sync;
  logic       ready_sync;
  logic       launch;
  logic       starting;
  logic       fresh;
  logic       error_held;
  logic [3:0] settle_count;
  logic       settled;

  // Keep both synchronizers out of the APB reset, so that they show the core's
  // true state as soon as the APB side leaves reset.
  synchronizer u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  synchronizer u_ready_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (core_ready),
    .data_out (ready_sync)
  );

  // register the pins
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select <= 1'b0;
      enable <= 1'b0;
    end else begin
      select <= psel;
      enable <= penable;
    end
  end

  always_ff @(posedge clock) begin
    write <= pwrite;
    address <= paddr[11:2];
    wdata <= pwdata;
  end

  // Start on the setup phase, one cycle behind the pins. The first transfer
  // after a reset may already be in its access phase, when its setup phase
  // fell while the reset synchronizer still held the APB side.
  assign starting = (state == APB_IDLE) && select && (!enable || fresh);

  // Refuse every access for 15 cycles after a reset. A request that the reset
  // withdrew can still be served by the core, and its acknowledge, which may
  // not have risen yet, must not complete a new access.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = &settle_count;

  // launch only into an idle, ready core
  assign launch = starting && settled && !acknowledge_sync && ready_sync;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fresh <= 1'b1;
    end else if (starting) begin
      fresh <= 1'b0;
    end
  end

  // Address, data and direction have no reset, so an APB reset cannot
  // change them under a request that the core is still serving.
  always_ff @(posedge clock) begin
    if (launch) begin
      held_address <= address;
      held_wdata <= wdata;
      held_write <= write;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= APB_IDLE;
      request <= 1'b0;
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      error_held <= 1'b0;
    end else begin
      case (state)
        APB_IDLE: begin
          if (launch) begin
            request <= 1'b1;
            state <= APB_WAIT_ACKNOWLEDGE;
          end else if (starting) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= APB_DONE;
          end
        end
        // End a waiting access with PSLVERR once a core reset shows. Its
        // acknowledge may have been lost to the reset, and a request left
        // high would be served again on the reset state.
        APB_WAIT_ACKNOWLEDGE: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            prdata <= answer_rdata;
            error_held <= answer_error;
            state <= APB_WAIT_RELEASE;
          end else if (!ready_sync) begin
            request <= 1'b0;
            prdata <= '0;
            error_held <= 1'b1;
            state <= APB_WAIT_RELEASE;
          end
        end
        APB_WAIT_RELEASE: begin
          if (!acknowledge_sync) begin
            pready <= 1'b1;
            pslverr <= error_held;
            state <= APB_DONE;
          end
        end
        default: begin
          pready <= 1'b0;
          pslverr <= 1'b0;
          prdata <= '0;
          state <= APB_IDLE;
        end
      endcase
    end
  end

endmodule
