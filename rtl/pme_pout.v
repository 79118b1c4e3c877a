// Potential-out path from the slices to the east edge.
module pme_pout (
  input  wire          clk,
  input  wire          reset,
  input  wire          rst_n,          // pin, holds pout_valid low from the start of a core reset
  input  wire          scan_en,
  input  wire          enable,
  input  wire [2:0]    size,

  input  wire [2047:0] slice_data,
  input  wire [7:0]    slice_valid,
  output reg           west_ready,     // credit to slices 0, 1, 4 and 5
  output reg           east_ready,     // credit to slices 2, 3, 6 and 7

  output wire [255:0]  pout_data,
  output wire          pout_valid,
  input  wire          pout_ready,
  output reg           last
);

  // FIFO SIZE
  // A credit granted in cycle c reaches the slices in c + 2 and their beat reaches the FIFO count
  // UNLOAD_LATENCY + 3 cycles later, so UNLOAD_LATENCY + 5 credits can be in flight beyond the count.
  // A credit is granted while the count leaves room for all of them. At full rate every beat is
  // counted for two cycles (FIFO, then output register), so the memory holds UNLOAD_LATENCY + 6
  // beats and the output register one more. The slice gives pout_valid at its pin 8 cycles after
  // pout_ready at its pin.
  localparam UNLOAD_LATENCY = 8;
  localparam CREDIT_LOOP = UNLOAD_LATENCY + 5;
  localparam DEPTH = UNLOAD_LATENCY + 6;
  localparam CAPACITY = DEPTH + 1;

  function integer bits_for;
    input integer value;
    begin
      bits_for = 1;
      while ((1 << bits_for) <= value) begin
        bits_for = bits_for + 1;
      end
    end
  endfunction

  localparam POINTER_BITS = bits_for(DEPTH - 1);
  localparam FILL_BITS = bits_for(CAPACITY);

  // CLOCK GATE
  reg  enable_q;
  wire gated_clk;

  always @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  pme_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MERGE
  // Only one slice unloads at a time, so each half ORs its slices' beats.
  wire [255:0] data_0 = slice_data[0 * 256 +: 256] & {256{slice_valid[0]}};
  wire [255:0] data_1 = slice_data[1 * 256 +: 256] & {256{slice_valid[1]}};
  wire [255:0] data_2 = slice_data[2 * 256 +: 256] & {256{slice_valid[2]}};
  wire [255:0] data_3 = slice_data[3 * 256 +: 256] & {256{slice_valid[3]}};
  wire [255:0] data_4 = slice_data[4 * 256 +: 256] & {256{slice_valid[4]}};
  wire [255:0] data_5 = slice_data[5 * 256 +: 256] & {256{slice_valid[5]}};
  wire [255:0] data_6 = slice_data[6 * 256 +: 256] & {256{slice_valid[6]}};
  wire [255:0] data_7 = slice_data[7 * 256 +: 256] & {256{slice_valid[7]}};
  wire         west_any = slice_valid[0] || slice_valid[1] || slice_valid[4] || slice_valid[5];
  wire         east_any = slice_valid[2] || slice_valid[3] || slice_valid[6] || slice_valid[7];

  reg          west_valid;
  reg          east_valid;
  reg  [255:0] west_data;
  reg  [255:0] east_data;
  reg          merged_valid;
  reg  [255:0] merged_data;

  always @(posedge gated_clk) begin
    if (reset) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
      merged_valid <= 1'b0;
    end else begin
      west_valid <= west_any;
      east_valid <= east_any;
      merged_valid <= west_valid || east_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (west_any) begin
      west_data <= data_0 | data_1 | data_4 | data_5;
    end
    if (east_any) begin
      east_data <= data_2 | data_3 | data_6 | data_7;
    end
    if (west_valid || east_valid) begin
      merged_data <= west_valid ? west_data : east_data;
    end
  end

  // FIFO
  reg  [255:0]            memory [0:DEPTH - 1];
  reg  [POINTER_BITS-1:0] write_pointer;
  reg  [POINTER_BITS-1:0] read_pointer;
  reg  [FILL_BITS-1:0]    fill;              // beats in the memory and the output register
  reg                     out_valid;
  reg  [255:0]            out_data;

  wire out_accept = out_valid && pout_ready;
  wire memory_empty = (fill == {{(FILL_BITS - 1){1'b0}}, out_valid});
  wire out_load = !memory_empty && (!out_valid || pout_ready);

  always @(posedge gated_clk) begin
    if (merged_valid) begin
      memory[write_pointer] <= merged_data;
    end
    if (out_load) begin
      out_data <= memory[read_pointer];
    end
  end

  always @(posedge gated_clk) begin
    if (reset) begin
      write_pointer <= 0;
      read_pointer <= 0;
      fill <= 0;
      out_valid <= 1'b0;
    end else begin
      if (merged_valid) begin
        write_pointer <= (write_pointer == DEPTH - 1) ? 0 : write_pointer + 1'b1;
      end
      if (out_load) begin
        read_pointer <= (read_pointer == DEPTH - 1) ? 0 : read_pointer + 1'b1;
      end
      out_valid <= out_load || (out_valid && !pout_ready);
      fill <= fill + {{(FILL_BITS - 1){1'b0}}, merged_valid} - {{(FILL_BITS - 1){1'b0}}, out_accept};
    end
  end

  // A write into a full FIFO means the slice's unload latency outgrew UNLOAD_LATENCY.
  always @(posedge gated_clk) begin
    if (!reset) begin
      assert (!(merged_valid && (fill == CAPACITY) && !out_accept))
        else $error("potential-out FIFO overflow");
    end
  end

  assign pout_data = out_data;
  assign pout_valid = out_valid && rst_n;

  // CREDIT
  reg credit;

  always @(posedge gated_clk) begin
    if (reset) begin
      credit <= 1'b0;
      west_ready <= 1'b0;
      east_ready <= 1'b0;
    end else begin
      credit <= (fill <= CAPACITY - CREDIT_LOOP);
      west_ready <= credit;
      east_ready <= credit;
    end
  end

  // LAST BEAT OF THE JOB
  reg  [2:0]  size_q;
  reg  [12:0] last_index;
  reg  [12:0] out_count;

  always @(posedge clk) begin
    size_q <= size;
    last_index <= 13'h1FFF >> (2'd3 - (size_q[0] + size_q[1] + size_q[2]));
  end

  always @(posedge gated_clk) begin
    if (reset) begin
      out_count <= 13'd0;
      last <= 1'b0;
    end else begin
      last <= out_accept && (out_count == last_index);
      if (out_accept && (out_count == last_index)) begin
        out_count <= 13'd0;
      end else if (out_accept) begin
        out_count <= out_count + 13'd1;
      end
    end
  end

endmodule
