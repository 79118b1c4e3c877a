// Engine top: eight slices around the crossbar, sequencer, register file and stream paths.
module pme_top (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,

  input  wire [255:0] gin_data,
  input  wire         gin_valid,
  output wire         gin_ready,

  output wire [255:0] pout_data,
  output wire         pout_valid,
  input  wire         pout_ready,

  input  wire [11:0]  apb_paddr,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [18:0]  scan_in,
  output wire [18:0]  scan_out
);

  // RESETS
  wire       apb_reset;
  wire       core_rst_n;
  wire       seq_reset;
  wire       regs_reset;
  wire       gin_reset;
  wire       pout_reset;
  wire       xbar_reset;
  wire [7:0] slice_rst_n;

  pme_reset_sync u_reset_sync (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .apb_reset   (apb_reset),
    .core_rst_n  (core_rst_n),
    .seq_reset   (seq_reset),
    .regs_reset  (regs_reset),
    .gin_reset   (gin_reset),
    .pout_reset  (pout_reset),
    .xbar_reset  (xbar_reset),
    .slice_rst_n (slice_rst_n)
  );

  // REGISTER FILE
  wire        command_pending;
  wire [1:0]  command_target;
  wire [2:0]  command_value;
  wire        command_answer;
  wire        command_taken;
  wire [59:0] status_word;

  pme_apb_regs u_apb_regs (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .presetn         (presetn),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .core_reset      (regs_reset),
    .command_pending (command_pending),
    .command_target  (command_target),
    .command_value   (command_value),
    .command_answer  (command_answer),
    .command_taken   (command_taken),
    .status_word     (status_word)
  );

  // SEQUENCER
  wire        job_start;
  wire        job_open;
  wire        gload_start;
  wire [2:0]  size;
  wire [15:0] seq_cmd;
  wire [7:0]  seq_cmd_valid;
  wire [7:0]  seq_done;
  wire [7:0]  seq_clk_en;
  wire        xbar_enable;
  wire        xbar_clear;
  wire        pout_enable;
  wire        output_last;

  pme_seq u_seq (
    .clk             (clk),
    .reset           (seq_reset),
    .command_pending (command_pending),
    .command_target  (command_target),
    .command_value   (command_value),
    .command_answer  (command_answer),
    .command_taken   (command_taken),
    .job_start       (job_start),
    .job_open        (job_open),
    .gload_start     (gload_start),
    .size            (size),
    .seq_cmd         (seq_cmd),
    .seq_cmd_valid   (seq_cmd_valid),
    .seq_done        (seq_done),
    .seq_clk_en      (seq_clk_en),
    .xbar_enable     (xbar_enable),
    .xbar_clear      (xbar_clear),
    .pout_enable     (pout_enable),
    .output_last     (output_last),
    .status_word     (status_word)
  );

  // GRID-IN
  wire [255:0] gin_west_data;
  wire [255:0] gin_east_data;
  wire [7:0]   gin_slice_valid;

  pme_gin u_gin (
    .clk         (clk),
    .reset       (gin_reset),
    .core_rst_n  (core_rst_n),
    .gin_data    (gin_data),
    .gin_valid   (gin_valid),
    .gin_ready   (gin_ready),
    .job_open    (job_open),
    .gload_start (gload_start),
    .size        (size),
    .job_start   (job_start),
    .west_data   (gin_west_data),
    .east_data   (gin_east_data),
    .slice_valid (gin_slice_valid)
  );

  // POTENTIAL-OUT
  wire [2047:0] slice_pout_data;
  wire [7:0]    slice_pout_valid;
  wire          pout_west_ready;
  wire          pout_east_ready;

  pme_pout u_pout (
    .clk         (clk),
    .reset       (pout_reset),
    .core_rst_n  (core_rst_n),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .enable      (pout_enable),
    .size        (size),
    .slice_data  (slice_pout_data),
    .slice_valid (slice_pout_valid),
    .west_ready  (pout_west_ready),
    .east_ready  (pout_east_ready),
    .pout_data   (pout_data),
    .pout_valid  (pout_valid),
    .pout_ready  (pout_ready),
    .last        (output_last)
  );

  // TRANSPOSE CROSSBAR
  wire [1023:0] xb_out_data;
  wire [7:0]    xb_out_valid;
  wire [1023:0] xb_in_data;
  wire [7:0]    xb_in_valid;

  pme_xbar u_xbar (
    .clk       (clk),
    .reset     (xbar_reset),
    .scan_en   (scan_en),
    .enable    (xbar_enable),
    .clear     (xbar_clear),
    .size      (size),
    .in_data   (xb_out_data),
    .in_valid  (xb_out_valid),
    .out_data  (xb_in_data),
    .out_valid (xb_in_valid)
  );

  // SLICES
  // Block-scaling flags of the final revision, unread in this revision.
  wire [15:0] scale_flag;

  pme_slice u_slice_0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .slice_id      (3'd0),
    .gin_data      (gin_west_data),
    .gin_valid     (gin_slice_valid[0]),
    .pout_data     (slice_pout_data[0 * 256 +: 256]),
    .pout_valid    (slice_pout_valid[0]),
    .pout_ready    (pout_west_ready),
    .xb_out_data   (xb_out_data[0 * 128 +: 128]),
    .xb_out_valid  (xb_out_valid[0]),
    .xb_in_data    (xb_in_data[0 * 128 +: 128]),
    .xb_in_valid   (xb_in_valid[0]),
    .seq_cmd_valid (seq_cmd_valid[0]),
    .seq_cmd       (seq_cmd),
    .seq_done      (seq_done[0]),
    .seq_clk_en    (seq_clk_en[0]),
    .scale_flag    (scale_flag[0 * 2 +: 2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  pme_slice u_slice_1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .slice_id      (3'd1),
    .gin_data      (gin_west_data),
    .gin_valid     (gin_slice_valid[1]),
    .pout_data     (slice_pout_data[1 * 256 +: 256]),
    .pout_valid    (slice_pout_valid[1]),
    .pout_ready    (pout_west_ready),
    .xb_out_data   (xb_out_data[1 * 128 +: 128]),
    .xb_out_valid  (xb_out_valid[1]),
    .xb_in_data    (xb_in_data[1 * 128 +: 128]),
    .xb_in_valid   (xb_in_valid[1]),
    .seq_cmd_valid (seq_cmd_valid[1]),
    .seq_cmd       (seq_cmd),
    .seq_done      (seq_done[1]),
    .seq_clk_en    (seq_clk_en[1]),
    .scale_flag    (scale_flag[1 * 2 +: 2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  pme_slice u_slice_2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .slice_id      (3'd2),
    .gin_data      (gin_east_data),
    .gin_valid     (gin_slice_valid[2]),
    .pout_data     (slice_pout_data[2 * 256 +: 256]),
    .pout_valid    (slice_pout_valid[2]),
    .pout_ready    (pout_east_ready),
    .xb_out_data   (xb_out_data[2 * 128 +: 128]),
    .xb_out_valid  (xb_out_valid[2]),
    .xb_in_data    (xb_in_data[2 * 128 +: 128]),
    .xb_in_valid   (xb_in_valid[2]),
    .seq_cmd_valid (seq_cmd_valid[2]),
    .seq_cmd       (seq_cmd),
    .seq_done      (seq_done[2]),
    .seq_clk_en    (seq_clk_en[2]),
    .scale_flag    (scale_flag[2 * 2 +: 2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  pme_slice u_slice_3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .slice_id      (3'd3),
    .gin_data      (gin_east_data),
    .gin_valid     (gin_slice_valid[3]),
    .pout_data     (slice_pout_data[3 * 256 +: 256]),
    .pout_valid    (slice_pout_valid[3]),
    .pout_ready    (pout_east_ready),
    .xb_out_data   (xb_out_data[3 * 128 +: 128]),
    .xb_out_valid  (xb_out_valid[3]),
    .xb_in_data    (xb_in_data[3 * 128 +: 128]),
    .xb_in_valid   (xb_in_valid[3]),
    .seq_cmd_valid (seq_cmd_valid[3]),
    .seq_cmd       (seq_cmd),
    .seq_done      (seq_done[3]),
    .seq_clk_en    (seq_clk_en[3]),
    .scale_flag    (scale_flag[3 * 2 +: 2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  pme_slice u_slice_4 (
    .clk           (clk),
    .rst_n         (slice_rst_n[4]),
    .slice_id      (3'd4),
    .gin_data      (gin_west_data),
    .gin_valid     (gin_slice_valid[4]),
    .pout_data     (slice_pout_data[4 * 256 +: 256]),
    .pout_valid    (slice_pout_valid[4]),
    .pout_ready    (pout_west_ready),
    .xb_out_data   (xb_out_data[4 * 128 +: 128]),
    .xb_out_valid  (xb_out_valid[4]),
    .xb_in_data    (xb_in_data[4 * 128 +: 128]),
    .xb_in_valid   (xb_in_valid[4]),
    .seq_cmd_valid (seq_cmd_valid[4]),
    .seq_cmd       (seq_cmd),
    .seq_done      (seq_done[4]),
    .seq_clk_en    (seq_clk_en[4]),
    .scale_flag    (scale_flag[4 * 2 +: 2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8])
  );

  pme_slice u_slice_5 (
    .clk           (clk),
    .rst_n         (slice_rst_n[5]),
    .slice_id      (3'd5),
    .gin_data      (gin_west_data),
    .gin_valid     (gin_slice_valid[5]),
    .pout_data     (slice_pout_data[5 * 256 +: 256]),
    .pout_valid    (slice_pout_valid[5]),
    .pout_ready    (pout_west_ready),
    .xb_out_data   (xb_out_data[5 * 128 +: 128]),
    .xb_out_valid  (xb_out_valid[5]),
    .xb_in_data    (xb_in_data[5 * 128 +: 128]),
    .xb_in_valid   (xb_in_valid[5]),
    .seq_cmd_valid (seq_cmd_valid[5]),
    .seq_cmd       (seq_cmd),
    .seq_done      (seq_done[5]),
    .seq_clk_en    (seq_clk_en[5]),
    .scale_flag    (scale_flag[5 * 2 +: 2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10])
  );

  pme_slice u_slice_6 (
    .clk           (clk),
    .rst_n         (slice_rst_n[6]),
    .slice_id      (3'd6),
    .gin_data      (gin_east_data),
    .gin_valid     (gin_slice_valid[6]),
    .pout_data     (slice_pout_data[6 * 256 +: 256]),
    .pout_valid    (slice_pout_valid[6]),
    .pout_ready    (pout_east_ready),
    .xb_out_data   (xb_out_data[6 * 128 +: 128]),
    .xb_out_valid  (xb_out_valid[6]),
    .xb_in_data    (xb_in_data[6 * 128 +: 128]),
    .xb_in_valid   (xb_in_valid[6]),
    .seq_cmd_valid (seq_cmd_valid[6]),
    .seq_cmd       (seq_cmd),
    .seq_done      (seq_done[6]),
    .seq_clk_en    (seq_clk_en[6]),
    .scale_flag    (scale_flag[6 * 2 +: 2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12])
  );

  pme_slice u_slice_7 (
    .clk           (clk),
    .rst_n         (slice_rst_n[7]),
    .slice_id      (3'd7),
    .gin_data      (gin_east_data),
    .gin_valid     (gin_slice_valid[7]),
    .pout_data     (slice_pout_data[7 * 256 +: 256]),
    .pout_valid    (slice_pout_valid[7]),
    .pout_ready    (pout_east_ready),
    .xb_out_data   (xb_out_data[7 * 128 +: 128]),
    .xb_out_valid  (xb_out_valid[7]),
    .xb_in_data    (xb_in_data[7 * 128 +: 128]),
    .xb_in_valid   (xb_in_valid[7]),
    .seq_cmd_valid (seq_cmd_valid[7]),
    .seq_cmd       (seq_cmd),
    .seq_done      (seq_done[7]),
    .seq_clk_en    (seq_clk_en[7]),
    .scale_flag    (scale_flag[7 * 2 +: 2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14])
  );

  // Top chains 16 and 17 (clk) and 18 (pclk), tied low until stitching
  assign scan_out[18:16] = 3'd0;

endmodule
