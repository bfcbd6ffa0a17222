// GARGZDAI-SED strip

module sed_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  adc0_sample,
  input  logic [9:0]  adc1_sample,
  input  logic [9:0]  adc2_sample,
  input  logic [9:0]  adc3_sample,
  input  logic        adc0_valid,
  input  logic        adc1_valid,
  input  logic        adc2_valid,
  input  logic        adc3_valid,
  input  logic        adc0_frame,
  input  logic        adc1_frame,
  input  logic        adc2_frame,
  input  logic        adc3_frame,
  output logic [31:0] evt_data,
  output logic        evt_valid,
  output logic [31:0] snip_data,
  output logic        snip_valid,
  input  logic        snip_ready,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_apb_in,
  output logic        scan_apb_out
);

  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_n_apb;

  // Partition lanes
  // Lane 3 of u_shank0 to u_shank2 runs into nothing and is left open.
  logic [2:0]   shank0_hist_valid;
  logic [2:0]   shank0_hist_frame;
  logic [29:0]  shank0_hist_sample;
  logic [2:0]   shank0_evt_valid;
  logic [2:0]   shank0_evt_overflow;
  logic [89:0]  shank0_evt_record;
  logic [2:0]   shank1_hist_valid;
  logic [2:0]   shank1_hist_frame;
  logic [29:0]  shank1_hist_sample;
  logic [2:0]   shank1_evt_valid;
  logic [2:0]   shank1_evt_overflow;
  logic [89:0]  shank1_evt_record;
  logic [2:0]   shank2_hist_valid;
  logic [2:0]   shank2_hist_frame;
  logic [29:0]  shank2_hist_sample;
  logic [2:0]   shank2_evt_valid;
  logic [2:0]   shank2_evt_overflow;
  logic [89:0]  shank2_evt_record;
  logic [3:0]   shank3_hist_valid;
  logic [3:0]   shank3_hist_frame;
  logic [39:0]  shank3_hist_sample;
  logic [3:0]   shank3_evt_valid;
  logic [3:0]   shank3_evt_overflow;
  logic [119:0] shank3_evt_record;
  logic [43:0]  unused_shank0_lane3;
  logic [43:0]  unused_shank1_lane3;
  logic [43:0]  unused_shank2_lane3;

  // Configuration lane, east to west
  logic [14:0] config_lane;
  logic [14:0] shank3_config_west;
  logic [14:0] shank2_config_west;
  logic [14:0] shank1_config_west;
  logic [14:0] unused_shank0_config_west;

  // Scan chains through the partitions
  logic [7:0] shank0_scan_out;
  logic [7:0] shank1_scan_out;
  logic [7:0] shank2_scan_out;
  logic [7:0] unused_shank3_scan_out;

  // Landing and output
  logic        merge_valid;
  logic [31:0] merge_record;
  logic [2:0]  overflow_count;

  // History
  logic [3:0][1:0]       write_select_n;
  logic [3:0][1:0][8:0]  write_address;
  logic [3:0][1:0][29:0] write_data;
  logic [3:0][12:0]      frame_number;
  logic [3:0][5:0]       frame_count;
  logic [3:0]            frame_start;
  logic                  shank3_frame_landed;
  logic [3:0]            framing_error;
  logic [2:0]            unused_frame_landed;

  // Snippets
  logic [3:0]       read_select_n;
  logic [3:0][8:0]  read_address;
  logic [7:0][29:0] read_data;
  logic [15:0]      unused_read_bits;
  logic             snippet_start;
  logic [21:0]      snippet_request;
  logic             extractor_idle;
  logic [1:0]       dropped_count;
  logic             word_valid;
  logic [31:0]      word_data;
  logic             word_last;
  logic             word_take;
  logic             snippet_done;
  logic             stale_taken;

  // Register crossings
  logic             config_request;
  logic [14:0]      config_held;
  logic             config_acknowledge;
  logic             snapshot_request;
  logic             snapshot_acknowledge;
  logic [5:0][15:0] counters_held;

  // Clock roots
  sed_clock_mux u_core_clock_mux (
    .func_clk  (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  sed_clock_mux u_apb_clock_mux (
    .func_clk  (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  // Reset synchronizers
  sed_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  sed_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  sed_reset_sync u_core_reset_apb_sync (
    .clk       (apb_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_apb)
  );

  // Partitions, west to east
  sed_shank u_shank0 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .adc_sample        (adc0_sample),
    .adc_valid         (adc0_valid),
    .adc_frame         (adc0_frame),
    .hist_w_valid      (3'd0),
    .hist_w_frame      (3'd0),
    .hist_w_sample     (30'd0),
    .hist_e_valid      ({unused_shank0_lane3[0], shank0_hist_valid}),
    .hist_e_frame      ({unused_shank0_lane3[1], shank0_hist_frame}),
    .hist_e_sample     ({unused_shank0_lane3[11:2], shank0_hist_sample}),
    .evt_w_valid       (3'd0),
    .evt_w_overflow    (3'd0),
    .evt_w_record      (90'd0),
    .evt_e_valid       ({unused_shank0_lane3[12], shank0_evt_valid}),
    .evt_e_overflow    ({unused_shank0_lane3[13], shank0_evt_overflow}),
    .evt_e_record      ({unused_shank0_lane3[43:14], shank0_evt_record}),
    .cfg_e_enable      (shank1_config_west[0]),
    .cfg_e_threshold   (shank1_config_west[5:1]),
    .cfg_e_refractory  (shank1_config_west[10:6]),
    .cfg_e_noise_shift (shank1_config_west[14:11]),
    .cfg_w_enable      (unused_shank0_config_west[0]),
    .cfg_w_threshold   (unused_shank0_config_west[5:1]),
    .cfg_w_refractory  (unused_shank0_config_west[10:6]),
    .cfg_w_noise_shift (unused_shank0_config_west[14:11]),
    .scan_in           (scan_in),
    .scan_out          (shank0_scan_out)
  );

  sed_shank u_shank1 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .adc_sample        (adc1_sample),
    .adc_valid         (adc1_valid),
    .adc_frame         (adc1_frame),
    .hist_w_valid      (shank0_hist_valid),
    .hist_w_frame      (shank0_hist_frame),
    .hist_w_sample     (shank0_hist_sample),
    .hist_e_valid      ({unused_shank1_lane3[0], shank1_hist_valid}),
    .hist_e_frame      ({unused_shank1_lane3[1], shank1_hist_frame}),
    .hist_e_sample     ({unused_shank1_lane3[11:2], shank1_hist_sample}),
    .evt_w_valid       (shank0_evt_valid),
    .evt_w_overflow    (shank0_evt_overflow),
    .evt_w_record      (shank0_evt_record),
    .evt_e_valid       ({unused_shank1_lane3[12], shank1_evt_valid}),
    .evt_e_overflow    ({unused_shank1_lane3[13], shank1_evt_overflow}),
    .evt_e_record      ({unused_shank1_lane3[43:14], shank1_evt_record}),
    .cfg_e_enable      (shank2_config_west[0]),
    .cfg_e_threshold   (shank2_config_west[5:1]),
    .cfg_e_refractory  (shank2_config_west[10:6]),
    .cfg_e_noise_shift (shank2_config_west[14:11]),
    .cfg_w_enable      (shank1_config_west[0]),
    .cfg_w_threshold   (shank1_config_west[5:1]),
    .cfg_w_refractory  (shank1_config_west[10:6]),
    .cfg_w_noise_shift (shank1_config_west[14:11]),
    .scan_in           (shank0_scan_out),
    .scan_out          (shank1_scan_out)
  );

  sed_shank u_shank2 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .adc_sample        (adc2_sample),
    .adc_valid         (adc2_valid),
    .adc_frame         (adc2_frame),
    .hist_w_valid      (shank1_hist_valid),
    .hist_w_frame      (shank1_hist_frame),
    .hist_w_sample     (shank1_hist_sample),
    .hist_e_valid      ({unused_shank2_lane3[0], shank2_hist_valid}),
    .hist_e_frame      ({unused_shank2_lane3[1], shank2_hist_frame}),
    .hist_e_sample     ({unused_shank2_lane3[11:2], shank2_hist_sample}),
    .evt_w_valid       (shank1_evt_valid),
    .evt_w_overflow    (shank1_evt_overflow),
    .evt_w_record      (shank1_evt_record),
    .evt_e_valid       ({unused_shank2_lane3[12], shank2_evt_valid}),
    .evt_e_overflow    ({unused_shank2_lane3[13], shank2_evt_overflow}),
    .evt_e_record      ({unused_shank2_lane3[43:14], shank2_evt_record}),
    .cfg_e_enable      (shank3_config_west[0]),
    .cfg_e_threshold   (shank3_config_west[5:1]),
    .cfg_e_refractory  (shank3_config_west[10:6]),
    .cfg_e_noise_shift (shank3_config_west[14:11]),
    .cfg_w_enable      (shank2_config_west[0]),
    .cfg_w_threshold   (shank2_config_west[5:1]),
    .cfg_w_refractory  (shank2_config_west[10:6]),
    .cfg_w_noise_shift (shank2_config_west[14:11]),
    .scan_in           (shank1_scan_out),
    .scan_out          (shank2_scan_out)
  );

  sed_shank u_shank3 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .adc_sample        (adc3_sample),
    .adc_valid         (adc3_valid),
    .adc_frame         (adc3_frame),
    .hist_w_valid      (shank2_hist_valid),
    .hist_w_frame      (shank2_hist_frame),
    .hist_w_sample     (shank2_hist_sample),
    .hist_e_valid      (shank3_hist_valid),
    .hist_e_frame      (shank3_hist_frame),
    .hist_e_sample     (shank3_hist_sample),
    .evt_w_valid       (shank2_evt_valid),
    .evt_w_overflow    (shank2_evt_overflow),
    .evt_w_record      (shank2_evt_record),
    .evt_e_valid       (shank3_evt_valid),
    .evt_e_overflow    (shank3_evt_overflow),
    .evt_e_record      (shank3_evt_record),
    .cfg_e_enable      (config_lane[0]),
    .cfg_e_threshold   (config_lane[5:1]),
    .cfg_e_refractory  (config_lane[10:6]),
    .cfg_e_noise_shift (config_lane[14:11]),
    .cfg_w_enable      (shank3_config_west[0]),
    .cfg_w_threshold   (shank3_config_west[5:1]),
    .cfg_w_refractory  (shank3_config_west[10:6]),
    .cfg_w_noise_shift (shank3_config_west[14:11]),
    .scan_in           (shank2_scan_out),
    .scan_out          (unused_shank3_scan_out)
  );

  // Tie the scan outputs low
  // The chains are stitched through the top flops after placement.
  assign scan_out     = 8'd0;
  assign scan_apb_out = 1'b0;

  // Land and merge the event lanes
  sed_event_landing u_event_landing (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_valid     (shank3_evt_valid),
    .lane_overflow  (shank3_evt_overflow),
    .lane_record    (shank3_evt_record),
    .merge_valid    (merge_valid),
    .merge_record   (merge_record),
    .overflow_count (overflow_count)
  );

  // History writers, lane 3-s for shank s
  sed_history_writer u_history_writer0 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_valid     (shank3_hist_valid[3]),
    .lane_frame     (shank3_hist_frame[3]),
    .lane_sample    (shank3_hist_sample[39:30]),
    .write_select_n (write_select_n[0]),
    .write_address  (write_address[0]),
    .write_data     (write_data[0]),
    .frame_number   (frame_number[0]),
    .frame_count    (frame_count[0]),
    .frame_start    (frame_start[0]),
    .frame_landed   (unused_frame_landed[0]),
    .framing_error  (framing_error[0])
  );

  sed_history_writer u_history_writer1 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_valid     (shank3_hist_valid[2]),
    .lane_frame     (shank3_hist_frame[2]),
    .lane_sample    (shank3_hist_sample[29:20]),
    .write_select_n (write_select_n[1]),
    .write_address  (write_address[1]),
    .write_data     (write_data[1]),
    .frame_number   (frame_number[1]),
    .frame_count    (frame_count[1]),
    .frame_start    (frame_start[1]),
    .frame_landed   (unused_frame_landed[1]),
    .framing_error  (framing_error[1])
  );

  sed_history_writer u_history_writer2 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_valid     (shank3_hist_valid[1]),
    .lane_frame     (shank3_hist_frame[1]),
    .lane_sample    (shank3_hist_sample[19:10]),
    .write_select_n (write_select_n[2]),
    .write_address  (write_address[2]),
    .write_data     (write_data[2]),
    .frame_number   (frame_number[2]),
    .frame_count    (frame_count[2]),
    .frame_start    (frame_start[2]),
    .frame_landed   (unused_frame_landed[2]),
    .framing_error  (framing_error[2])
  );

  sed_history_writer u_history_writer3 (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lane_valid     (shank3_hist_valid[0]),
    .lane_frame     (shank3_hist_frame[0]),
    .lane_sample    (shank3_hist_sample[9:0]),
    .write_select_n (write_select_n[3]),
    .write_address  (write_address[3]),
    .write_data     (write_data[3]),
    .frame_number   (frame_number[3]),
    .frame_count    (frame_count[3]),
    .frame_start    (frame_start[3]),
    .frame_landed   (shank3_frame_landed),
    .framing_error  (framing_error[3])
  );

  // History memories, u_sram{2s+c} for column c of shank s
  sed_sram u_sram0 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_select_n (write_select_n[0][0]),
    .write_address  (write_address[0][0]),
    .write_data     ({2'b00, write_data[0][0]}),
    .read_select_n  (read_select_n[0]),
    .read_address   (read_address[0]),
    .read_data      ({unused_read_bits[1:0], read_data[0]})
  );

  sed_sram u_sram1 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_select_n (write_select_n[0][1]),
    .write_address  (write_address[0][1]),
    .write_data     ({2'b00, write_data[0][1]}),
    .read_select_n  (read_select_n[0]),
    .read_address   (read_address[0]),
    .read_data      ({unused_read_bits[3:2], read_data[1]})
  );

  sed_sram u_sram2 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_select_n (write_select_n[1][0]),
    .write_address  (write_address[1][0]),
    .write_data     ({2'b00, write_data[1][0]}),
    .read_select_n  (read_select_n[1]),
    .read_address   (read_address[1]),
    .read_data      ({unused_read_bits[5:4], read_data[2]})
  );

  sed_sram u_sram3 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_select_n (write_select_n[1][1]),
    .write_address  (write_address[1][1]),
    .write_data     ({2'b00, write_data[1][1]}),
    .read_select_n  (read_select_n[1]),
    .read_address   (read_address[1]),
    .read_data      ({unused_read_bits[7:6], read_data[3]})
  );

  sed_sram u_sram4 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_select_n (write_select_n[2][0]),
    .write_address  (write_address[2][0]),
    .write_data     ({2'b00, write_data[2][0]}),
    .read_select_n  (read_select_n[2]),
    .read_address   (read_address[2]),
    .read_data      ({unused_read_bits[9:8], read_data[4]})
  );

  sed_sram u_sram5 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_select_n (write_select_n[2][1]),
    .write_address  (write_address[2][1]),
    .write_data     ({2'b00, write_data[2][1]}),
    .read_select_n  (read_select_n[2]),
    .read_address   (read_address[2]),
    .read_data      ({unused_read_bits[11:10], read_data[5]})
  );

  sed_sram u_sram6 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_select_n (write_select_n[3][0]),
    .write_address  (write_address[3][0]),
    .write_data     ({2'b00, write_data[3][0]}),
    .read_select_n  (read_select_n[3]),
    .read_address   (read_address[3]),
    .read_data      ({unused_read_bits[13:12], read_data[6]})
  );

  sed_sram u_sram7 (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .write_select_n (write_select_n[3][1]),
    .write_address  (write_address[3][1]),
    .write_data     ({2'b00, write_data[3][1]}),
    .read_select_n  (read_select_n[3]),
    .read_address   (read_address[3]),
    .read_data      ({unused_read_bits[15:14], read_data[7]})
  );

  // Snippet requests, one per record sent
  // A request holds shank, column, row and frame of its record.
  sed_snippet_queue u_snippet_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .push_valid     (evt_valid),
    .push_request   ({evt_data[31:30], evt_data[23], evt_data[29:24], evt_data[12:0]}),
    .frame_number   (frame_number),
    .extractor_idle (extractor_idle),
    .start          (snippet_start),
    .start_request  (snippet_request),
    .dropped_count  (dropped_count)
  );

  sed_snippet_extractor u_snippet_extractor (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (snippet_start),
    .start_request (snippet_request),
    .idle          (extractor_idle),
    .frame_number  (frame_number),
    .frame_count   (frame_count),
    .frame_start   (frame_start),
    .read_select_n (read_select_n),
    .read_address  (read_address),
    .read_data     (read_data),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_take     (word_take),
    .snippet_done  (snippet_done)
  );

  // Output registers at the east end
  sed_output_framer u_output_framer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .merge_valid  (merge_valid),
    .merge_record (merge_record),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last),
    .word_take    (word_take),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data),
    .snip_valid   (snip_valid),
    .snip_data    (snip_data),
    .snip_ready   (snip_ready),
    .snippet_done (snippet_done),
    .stale_taken  (stale_taken)
  );

  // Core side of the register crossings
  sed_core_control u_core_control (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .config_request       (config_request),
    .config_held          (config_held),
    .config_acknowledge   (config_acknowledge),
    .frame_landed         (shank3_frame_landed),
    .config_lane          (config_lane),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .counters_held        (counters_held),
    .event_sent           (evt_valid),
    .overflow_count       (overflow_count),
    .snippet_sent         (snippet_done),
    .dropped_count        (dropped_count),
    .stale_word           (stale_taken),
    .framing_error        (framing_error)
  );

  // APB registers
  sed_apb_regs u_apb_regs (
    .pclk                 (apb_clk),
    .rst_n                (apb_rst_n),
    .core_rst_n           (core_rst_n_apb),
    .scan_en              (scan_en),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .config_request       (config_request),
    .config_held          (config_held),
    .config_acknowledge   (config_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .counters_held        (counters_held)
  );

endmodule
