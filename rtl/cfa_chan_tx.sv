// Send end of a credit-based mesh channel
//
// Sources that are valid and whose credit class has a credit left compete round-robin, and an
// urgent source goes ahead of the others. The winner
// takes its credit and loads the output register at the pins in the same cycle, so a flit leaves
// one cycle after its source offers it. Each class counts its own credit pulses, so a class without
// credit never blocks the other.
module cfa_chan_tx #(parameter int WIDTH = 128, parameter int SOURCES = 2,
                     parameter int CLASSES = 1, parameter int CREDIT_MAX = 15) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [SOURCES-1:0]       src_valid,
  input  logic [WIDTH-1:0]         src_flit [SOURCES],
  input  logic [SOURCES-1:0]       src_class,
  input  logic [SOURCES-1:0]       src_urgent,
  output logic [SOURCES-1:0]       src_ready,
  output logic                     out_valid,
  output logic [WIDTH-1:0]         out_flit,
  input  logic [CLASSES-1:0]       out_credit
);

  localparam int COUNT_W = $clog2(CREDIT_MAX + 1);
  localparam int INDEX_W = SOURCES > 1 ? $clog2(SOURCES) : 1;

  // Credit pins are registered before they count
  logic [CLASSES-1:0] credit_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= out_credit;
    end
  end

  // Credit counters
  logic [COUNT_W-1:0] network_credits;
  logic               network_taken;
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      network_credits <= '0;
    end else begin
      network_credits <= network_credits + COUNT_W'(credit_pulse[0]) - COUNT_W'(network_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && credit_pulse[0] && !network_taken) begin
      assert (network_credits != COUNT_W'(CREDIT_MAX))
        else $error("network credit counter overflow");
    end
  end

  if (CLASSES == 2) begin : g_two_classes
    logic [COUNT_W-1:0] local_credits;
    logic               local_taken;

    always_ff @(posedge clk) begin
      if (rst) begin
        local_credits <= '0;
      end else begin
        local_credits <= local_credits + COUNT_W'(credit_pulse[1]) - COUNT_W'(local_taken);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst && credit_pulse[1] && !local_taken) begin
        assert (local_credits != COUNT_W'(CREDIT_MAX))
          else $error("local credit counter overflow");
      end
    end

    assign eligible = src_valid & (src_class & {SOURCES{local_credits != '0}}
                                   | ~src_class & {SOURCES{network_credits != '0}});
    assign network_taken = |(grant & ~src_class);
    assign local_taken = |(grant & src_class);
  end else begin : g_one_class
    // verilator lint_off UNUSEDSIGNAL
    logic [SOURCES-1:0] unused_class;
    // verilator lint_on UNUSEDSIGNAL

    assign unused_class = src_class;
    assign eligible = src_valid & {SOURCES{network_credits != '0}};
    assign network_taken = |grant;
  end

  // Round-robin pick. The first contender at or above the priority pointer wins, else the first
  // contender overall.
  logic [SOURCES-1:0] contenders;
  logic [SOURCES-1:0] priority_mask;
  logic [SOURCES-1:0] upper;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] next_first;

  assign contenders = (eligible & src_urgent) != '0 ? eligible & src_urgent : eligible;
  assign upper = contenders & ~(priority_mask - 1'b1);
  assign candidates = upper != '0 ? upper : contenders;
  assign grant = candidates & (~candidates + 1'b1);
  assign src_ready = grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_first <= SOURCES'(1);
    end else if (grant != '0) begin
      next_first <= grant << 1 | grant >> (SOURCES - 1);
    end
  end

  assign priority_mask = next_first;

  // Source index from the one-hot grant, for up to eight sources
  localparam logic [7:0] INDEX_BIT0 = 8'b1010_1010;
  localparam logic [7:0] INDEX_BIT1 = 8'b1100_1100;
  localparam logic [7:0] INDEX_BIT2 = 8'b1111_0000;
  logic [7:0]         grant_wide;
  logic [INDEX_W-1:0] grant_index;

  assign grant_wide = 8'(grant);
  assign grant_index = INDEX_W'({|(grant_wide & INDEX_BIT2), |(grant_wide & INDEX_BIT1), |(grant_wide & INDEX_BIT0)});

  // Output register at the pins
  logic sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
    end else begin
      sent <= grant != '0;
    end
  end

  // A flit still on the pins when the reset asserts is dropped at once, because the mesh stop resets
  // with us and has already cleared our credits.
  assign out_valid = sent && !rst;

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      out_flit <= src_flit[grant_index];
    end
  end

endmodule
