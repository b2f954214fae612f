// ---------------------------------------------------------------------------
// hre_counters.sv: flit and header status counters of one port
// ---------------------------------------------------------------------------

module hre_counters (
  input  logic        clk,
  input  logic        core_reset_n,

  // Partition output
  input  logic        core_valid,
  input  logic        core_start,
  input  logic [7:0]  evt_status,

  // Read select
  input  logic        read_enable,
  input  logic [1:0]  read_index,
  output logic [48:0] read_value
);

  // Counter index 0 counts flits, and index k (1..3) counts slot positions with status k
  localparam int COUNTERS  = 4;
  localparam int POSITIONS = 4;
  localparam int HALF      = 24;

  logic            flit_event;
  logic [7:0]      status_event;
  logic [2:0]      event_count [COUNTERS];
  logic [2:0]      increment   [COUNTERS];
  logic [HALF-1:0] count_low   [COUNTERS];
  logic [HALF-1:0] count_high  [COUNTERS];
  logic            carry       [COUNTERS];

  // The partition's event and output wires are registered first, beside its pins, so that
  // they reach the counters wherever these are placed; every count lags by one cycle.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      flit_event   <= 1'b0;
      status_event <= 8'd0;
    end else begin
      flit_event   <= core_valid && core_start;
      status_event <= evt_status;
    end
  end

  // Events per cycle
  always_comb begin
    event_count[0] = {2'd0, flit_event};
    for (int index = 1; index < COUNTERS; index++) begin
      event_count[index] = 3'd0;
      for (int position = 0; position < POSITIONS; position++) begin
        event_count[index] = event_count[index]
                           + {2'd0, status_event[2*position +: 2] == 2'(index)};
      end
    end
  end

  // The high half adds the carry of the low half one cycle later. At most 4 events a cycle,
  // so a carry is never followed by another in the next cycle.
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!core_reset_n) begin
        increment[index]  <= 3'd0;
        count_low[index]  <= '0;
        carry[index]      <= 1'b0;
        count_high[index] <= '0;
      end else begin
        increment[index]                 <= event_count[index];
        {carry[index], count_low[index]} <= {1'b0, count_low[index]} + (HALF+1)'(increment[index]);
        count_high[index]                <= count_high[index] + HALF'(carry[index]);
      end
    end
  end

  // Read select
  always_comb begin
    if (read_enable) begin
      read_value = {carry[read_index], count_high[read_index], count_low[read_index]};
    end else begin
      read_value = '0;
    end
  end

endmodule
