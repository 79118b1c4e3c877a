// Potential-out path from the slices to the east edge.
module pme_pout (
  input  wire          clk,
  input  wire          reset,
  input  wire          core_rst_n,     // synchronizer output
  input  wire          rst_n,          // pin, for the overflow check only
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
  // A credit granted in cycle c reaches the slices in c + 2, and their beat is written into the FIFO
  // UNLOAD_LATENCY + 2 cycles later, so UNLOAD_LATENCY + 5 credits can be in flight beyond the
  // count. A credit is granted while the count leaves room for all of them. At full rate every beat
  // is counted for two cycles (memory, then output register), so the memory holds UNLOAD_LATENCY + 5
  // beats, with the output and skid registers two more. The slice gives pout_valid at its pin
  // 7 cycles after pout_ready at its pin.
  localparam UNLOAD_LATENCY = 7;
  localparam CREDIT_LOOP = UNLOAD_LATENCY + 5;
  localparam DEPTH = UNLOAD_LATENCY + 5;
  localparam CAPACITY = DEPTH + 2;

  function integer bits_for;
    input integer value;
    begin
      bits_for = 1;
      while ((1 << bits_for) <= value) begin
        bits_for = bits_for + 1;
      end
    end
  endfunction

  localparam COUNT_BITS = bits_for(CAPACITY);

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
  // One-hot pointers, so the head is an AND-OR of the entries. Each 64-bit quarter of the data has its
  // own copy of the read pointer and of the skid flag, to keep the fan-out of every select at 64.
  reg  [255:0]          memory [0:DEPTH - 1];
  reg  [DEPTH-1:0]      write_select;
  reg  [DEPTH-1:0]      read_select [0:3];
  reg  [COUNT_BITS-1:0] stored;               // beats in the memory
  reg  [255:0]          head;

  integer entry;
  integer quarter;

  always @* begin
    head = 256'd0;
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
      for (entry = 0; entry < DEPTH; entry = entry + 1) begin
        head[quarter * 64 +: 64] = head[quarter * 64 +: 64] |
                                   (memory[entry][quarter * 64 +: 64] & {64{read_select[quarter][entry]}});
      end
    end
  end

  always @(posedge gated_clk) begin
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      if (merged_valid && write_select[entry]) begin
        memory[entry] <= merged_data;
      end
    end
  end

  // OUTPUT AND SKID REGISTERS
  // pout_ready arrives late in the cycle, so the FIFO moves a beat out whenever the skid register is
  // free, and pout_ready only decides whether the output register takes it or the skid register does.
  reg                   out_valid;
  reg  [255:0]          out_data;
  reg                   skid_valid;
  reg  [3:0]            skid_select;          // copies of skid_valid, one per quarter
  reg  [255:0]          skid_data;

  wire                  pop = !skid_valid && (stored != 0);
  wire                  out_accept = out_valid && pout_ready;
  wire                  out_load = out_accept ? (skid_valid || pop) : (!out_valid && pop);
  wire                  skid_next = out_accept ? 1'b0 : (skid_valid || (out_valid && pop));

  always @(posedge gated_clk) begin
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
      if (out_load) begin
        out_data[quarter * 64 +: 64] <= skid_select[quarter] ? skid_data[quarter * 64 +: 64] : head[quarter * 64 +: 64];
      end
    end
    if (pop && out_valid) begin
      skid_data <= head;
    end
  end

  always @(posedge gated_clk) begin
    if (reset) begin
      write_select <= {{(DEPTH - 1){1'b0}}, 1'b1};
      stored <= 0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= 4'd0;
    end else begin
      if (merged_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (merged_valid && !pop) begin
        stored <= stored + 1'b1;
      end else if (pop && !merged_valid) begin
        stored <= stored - 1'b1;
      end
      out_valid <= out_accept ? (skid_valid || pop) : (out_valid || pop);
      skid_valid <= skid_next;
      skid_select <= {4{skid_next}};
    end
  end

  always @(posedge gated_clk) begin
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
      if (reset) begin
        read_select[quarter] <= {{(DEPTH - 1){1'b0}}, 1'b1};
      end else if (pop) begin
        read_select[quarter] <= {read_select[quarter][DEPTH-2:0], read_select[quarter][DEPTH-1]};
      end
    end
  end

  // A write into a full memory means the slice's unload latency outgrew UNLOAD_LATENCY. The check
  // waits for the reset pin too, because the synchronized reset is unknown in the first cycles.
  always @(posedge gated_clk) begin
    if (!reset && rst_n) begin
      assert (!(merged_valid && (stored == DEPTH) && !pop))
        else $error("potential-out FIFO overflow");
    end
  end

  assign pout_data = out_data;
  // As gin_ready, low from the third clk edge of a core reset.
  reg valid_reset;

  always @(posedge clk) begin
    valid_reset <= !core_rst_n;
  end

  assign pout_valid = out_valid && !valid_reset;

  // CREDIT
  reg credit;

  always @(posedge gated_clk) begin
    if (reset) begin
      credit <= 1'b0;
      west_ready <= 1'b0;
      east_ready <= 1'b0;
    end else begin
      credit <= (stored + out_valid + skid_valid <= CAPACITY - CREDIT_LOOP);
      west_ready <= credit;
      east_ready <= credit;
    end
  end

  // LAST BEAT OF THE JOB
  // Accepted beats are counted a cycle later, to keep pout_ready out of the counter.
  reg  [2:0]  size_q;
  reg  [12:0] last_index;
  reg         accepted;
  reg  [12:0] out_count;

  wire        final_beat = (out_count == last_index);

  always @(posedge clk) begin
    size_q <= size;
    last_index <= 13'h1FFF >> (2'd3 - (size_q[0] + size_q[1] + size_q[2]));
  end

  always @(posedge gated_clk) begin
    if (reset) begin
      accepted <= 1'b0;
      out_count <= 13'd0;
      last <= 1'b0;
    end else begin
      accepted <= out_accept;
      last <= accepted && final_beat;
      if (accepted && final_beat) begin
        out_count <= 13'd0;
      end else if (accepted) begin
        out_count <= out_count + 13'd1;
      end
    end
  end

endmodule
