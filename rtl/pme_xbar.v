// Transpose crossbar exchanging words between slices by XOR of the round.
module pme_xbar (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,
  input  wire          enable,
  input  wire          clear,
  input  wire [2:0]    size,

  input  wire [1023:0] in_data,
  input  wire [7:0]    in_valid,
  output wire [1023:0] out_data,
  output wire [7:0]    out_valid
);

  // CLOCK GATE
  wire gated_clk;

  pme_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // REGISTERS
  // Three in all: input, exchange and output, each on a segment of at most half the strip.
  reg [127:0] input_data     [0:7];
  reg [7:0]   input_valid;
  reg [127:0] exchange_data  [0:7];
  reg [7:0]   exchange_valid;
  reg [127:0] output_data    [0:7];
  reg [7:0]   output_valid;

  // ROUND
  // All slices send in lockstep, so port 0 counts the words. A grid holds 2^n words in a slice and a
  // round moves 2^(n-3), so the round is count bits n-1 to n-3, with n = lx + ly + lz - 4. Each output
  // port keeps its own copy of the round, taken from the next count, to keep the select's fan-out small.
  reg  [10:0] count;
  reg  [2:0]  round [0:7];
  reg  [2:0]  next_round;
  wire [10:0] next_count = clear ? 11'd0 : count + {10'd0, input_valid[0]};
  wire [1:0]  size_bits = size[0] + size[1] + size[2];

  always @* begin
    case (size_bits)
      2'd0:    next_round = next_count[7:5];
      2'd1:    next_round = next_count[8:6];
      2'd2:    next_round = next_count[9:7];
      default: next_round = next_count[10:8];
    endcase
  end

  always @(posedge gated_clk) begin
    if (reset) begin
      count <= 11'd0;
    end else begin
      count <= next_count;
    end
  end

  // PORTS
  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : g_port
      always @(posedge gated_clk) begin
        input_data[port] <= in_data[port * 128 +: 128];
        exchange_data[port] <= input_data[port ^ round[port]];
        output_data[port] <= exchange_data[port];
      end

      always @(posedge gated_clk) begin
        if (reset) begin
          round[port] <= 3'd0;
          input_valid[port] <= 1'b0;
          exchange_valid[port] <= 1'b0;
          output_valid[port] <= 1'b0;
        end else begin
          round[port] <= next_round;
          input_valid[port] <= in_valid[port];
          exchange_valid[port] <= input_valid[port ^ round[port]];
          output_valid[port] <= exchange_valid[port];
        end
      end

      assign out_data[port * 128 +: 128] = output_data[port];
    end
  endgenerate

  assign out_valid = output_valid;

endmodule
