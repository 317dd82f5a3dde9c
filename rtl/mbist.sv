// Memory BIST controller
module mbist #(
  parameter int DRAIN_CYCLES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  output logic        active,
  output logic        done,
  output logic [63:0] fail,
  output logic        bist_en,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wbit,
  output logic        bist_cmp,
  output logic        bist_clear,
  input  logic [63:0] bank_fail
);

  localparam logic [2:0] STOPPED  = 3'd0;
  localparam logic [2:0] IDLE     = 3'd1;
  localparam logic [2:0] CLEAR    = 3'd2;
  localparam logic [2:0] MARCH    = 3'd3;
  localparam logic [2:0] DRAIN    = 3'd4;
  localparam logic [2:0] FINISHED = 3'd5;
  localparam logic [2:0] RELEASE  = 3'd6;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // DRAIN_CYCLES must cover every register between these outputs and the
  // banks and back to bank_fail, plus three for the bank read, compare and
  // flag. It also sets how long active outlasts bist_en. Range 4 to 256.
  localparam logic [7:0] LAST_DRAIN = 8'(DRAIN_CYCLES - 1);

  logic [2:0]  state;
  logic        run_sync;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        write_phase;
  logic        paired;
  logic        descending;
  logic        read_value;
  logic        write_value;
  logic        op_write;
  logic        address_last;
  logic        element_end;
  logic        drain_end;
  logic        bist_mode;
  logic        releasing;
  logic        abort;

  // Synchronize run into clk
  sync_2ff u_run_sync (
    .clk     (clk),
    .data_in (run),
    .data_out(run_sync)
  );

  // March C- elements: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  assign paired      = element != 3'd0 && element != LAST_ELEMENT;
  assign descending  = element == 3'd3 || element == 3'd4;
  assign read_value  = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign op_write    = element == 3'd0 || (paired && write_phase);

  // Element and drain ends
  assign address_last = address == 8'hFF;
  assign element_end  = address_last && (write_phase || !paired);
  assign drain_end    = address == LAST_DRAIN;

  // Decode RELEASE from the top two bits so that code 7 behaves the same
  assign releasing = state[2] & state[1];
  assign bist_mode = state == CLEAR || state == MARCH || state == DRAIN || state == FINISHED;

  // Leave BIST mode as soon as run is cleared
  assign abort = bist_mode && !run_sync;

  // Start from STOPPED after rst_n, so that a run bit still set in the TAP
  // must be cleared and set again before another march begins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STOPPED;
    end else if (abort) begin
      state <= RELEASE;
    end else begin
      case (state)
        STOPPED: begin
          if (!run_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (run_sync) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= MARCH;
        end
        MARCH: begin
          if (element_end && element == LAST_ELEMENT) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_end) begin
            state <= FINISHED;
          end
        end
        default: begin
          // Hold FINISHED until run is cleared, leave RELEASE after the drain
          if (releasing && drain_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Element, address and read-write phase
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      element     <= 3'd0;
      address     <= 8'd0;
      write_phase <= 1'b0;
    end else if (state == MARCH) begin
      if (paired && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        address     <= address + 8'd1;
        if (address_last) begin
          element <= element + 3'd1;
        end
      end
    end else if ((state == DRAIN || releasing) && !drain_end) begin
      address <= address + 8'd1;
    end else begin
      element     <= 3'd0;
      address     <= 8'd0;
      write_phase <= 1'b0;
    end
  end

  // Register the broadcast op
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_ce    <= 1'b0;
      bist_we    <= 1'b0;
      bist_cmp   <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en    <= bist_mode;
      bist_ce    <= state == MARCH;
      bist_we    <= state == MARCH && op_write;
      bist_cmp   <= state == MARCH && !op_write;
      bist_clear <= state == CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= descending ? ~address : address;
    bist_wbit <= op_write ? write_value : read_value;
  end

  // Hold active through RELEASE so that it covers ops still in the pipeline
  // to the slices after bist_en has fallen at this end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      active <= bist_mode || releasing;
      done   <= state == FINISHED;
    end
  end

  // Collect the sticky bank flags once the last compare has returned. They
  // need no reset because the TAP reads them only while done is 1.
  always_ff @(posedge clk) begin
    if (state == DRAIN && drain_end) begin
      fail <= bank_fail;
    end
  end

endmodule
