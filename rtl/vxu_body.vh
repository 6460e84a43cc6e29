// Body of the tops vxu, vxu_t4 and vxu_c, which set THREADS and the REVISION value before it

  // entry index width for depths of 8 to 16
  localparam TAG_WIDTH = (WF_DEPTH > 8) ? 4 : 3;

  // resets
  wire reset;
  wire apb_reset;

  vxu_reset_sync u_clk_reset_sync (
    .clock      (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (reset)
  );

  vxu_reset_sync u_apb_reset_sync (
    .clock      (apb_pclk),
    .reset_n_in (apb_presetn),
    .scan_mode  (scan_mode),
    .reset_out  (apb_reset)
  );

  // The chains are stitched by the layout flow, which rewires scan_out.
  assign scan_out = 9'd0;

  // APB block
  wire [6:0] check_enable;
  wire       inject_armed;
  wire [3:0] inject_target;
  wire [3:0] inject_byte;
  wire [2:0] inject_bit;
  wire [1:0] inject_copy;
  wire       inject_taken;
  wire       inject_resolved;
  wire       inject_discarded;
  wire       count_retry;
  wire [6:0] count_error;
  wire       count_uncorrectable;
  wire [15:0] uncorrectable_mask;
  wire [4:0] uncorrectable_register;
  wire [THREAD_WIDTH-1:0] uncorrectable_thread;

  vxu_apb #(
    .THREADS       (THREADS),
    .REVISION      (REVISION),
    .REVISION_BITS (REVISION_BITS)
  ) u_apb (
    .apb_pclk               (apb_pclk),
    .apb_reset              (apb_reset),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .check_enable           (check_enable),
    .inject_armed           (inject_armed),
    .inject_target          (inject_target),
    .inject_byte            (inject_byte),
    .inject_bit             (inject_bit),
    .inject_copy            (inject_copy),
    .inject_taken           (inject_taken),
    .inject_resolved        (inject_resolved),
    .inject_discarded       (inject_discarded),
    .count_retry            (count_retry),
    .count_error            (count_error),
    .count_uncorrectable    (count_uncorrectable),
    .uncorrectable_mask     (uncorrectable_mask),
    .uncorrectable_register (uncorrectable_register),
    .uncorrectable_thread   (uncorrectable_thread)
  );

  // working-file tags seen by the lookup and by retirement
  wire [WF_DEPTH-1:0]   entry_allocated;
  wire [WF_DEPTH-1:0]   entry_newest;
  wire [WF_DEPTH-1:0]   entry_written;
  wire [WF_DEPTH-1:0]   entry_checked;
  wire [WF_DEPTH-1:0]   entry_has_destination;
  wire [WF_DEPTH-1:0]   entry_store;
  wire [WF_DEPTH-1:0]   entry_reserved;
  wire [THREAD_WIDTH*WF_DEPTH-1:0] entry_thread;
  wire [WF_DEPTH-1:0]   entry_injected;
  wire [5*WF_DEPTH-1:0] entry_register;
  wire [15*WF_DEPTH-1:0] entry_sources;
  wire [3*WF_DEPTH-1:0] entry_from_sram;
  wire [3*WF_DEPTH-1:0] entry_status;
  wire [8*WF_DEPTH-1:0] entry_error;

  // allocation in RF, source origin in OS
  wire                  allocate_valid;
  wire [WF_DEPTH-1:0]   allocate_select;
  wire [THREAD_WIDTH-1:0] allocate_thread;
  wire                  allocate_has_destination;
  wire                  allocate_store;
  wire                  allocate_reserved;
  wire [4:0]            allocate_register;
  wire [14:0]           allocate_sources;
  wire                  origin_valid;
  wire [WF_DEPTH-1:0]   origin_select;
  wire [2:0]            origin_from_sram;

  // working-file read ports
  wire [WF_DEPTH-1:0]   read_select_a;
  wire [WF_DEPTH-1:0]   read_select_b;
  wire [WF_DEPTH-1:0]   read_select_c;
  wire [143:0]          read_word_a;
  wire [143:0]          read_word_b;
  wire [143:0]          read_word_c;
  wire [WF_DEPTH-1:0]   retire_select;
  wire [143:0]          retire_word;
  wire [WF_DEPTH-1:0]   free_select;
  wire                  flush;
  wire                  issue_register_valid;

  // register file
  wire         sram_read_enable_a;
  wire         sram_read_enable_b;
  wire         sram_read_enable_c;
  wire [THREAD_WIDTH+4:0] sram_read_address_a;
  wire [THREAD_WIDTH+4:0] sram_read_address_b;
  wire [THREAD_WIDTH+4:0] sram_read_address_c;
  wire [143:0] sram_word_a;
  wire [143:0] sram_word_b;
  wire [143:0] sram_word_c;
  wire         sram_write_enable;
  wire [THREAD_WIDTH+4:0] sram_write_address;
  wire [143:0] sram_write_word_a;
  wire [143:0] sram_write_word_b;
  wire [143:0] sram_write_word_c;
  wire         repair_read;
  wire [THREAD_WIDTH+4:0] repair_address;
  wire         repair_capture;

  vxu_regfile #(
    .THREADS (THREADS)
  ) u_regfile (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_enable_a  (sram_read_enable_a),
    .read_address_a (sram_read_address_a),
    .read_word_a    (sram_word_a),
    .read_enable_b  (sram_read_enable_b),
    .read_address_b (sram_read_address_b),
    .read_word_b    (sram_word_b),
    .read_enable_c  (sram_read_enable_c),
    .read_address_c (sram_read_address_c),
    .read_word_c    (sram_word_c),
    .write_enable   (sram_write_enable),
    .write_address  (sram_write_address),
    .write_word_a   (sram_write_word_a),
    .write_word_b   (sram_write_word_b),
    .write_word_c   (sram_write_word_c)
  );

  // issue, lookup and operand stage
  wire                 permute_in_valid;
  wire                 adder_in_valid;
  wire [TAG_WIDTH-1:0] pipe_tag;
  wire                 pipe_injected;
  wire [2:0]           permute_kind;
  wire                 permute_right;
  wire [2:0]           permute_use;
  wire [1:0]           adder_kind;
  wire [2:0]           adder_size;
  wire [143:0]         operand_a;
  wire [143:0]         operand_b;
  wire [143:0]         operand_c;
  wire [143:0]         load_word;
  wire                 load_word_valid;
  wire                 operand_inject_taken;

  vxu_operand #(
    .WF_DEPTH  (WF_DEPTH),
    .TAG_WIDTH (TAG_WIDTH),
    .THREADS   (THREADS)
  ) u_operand (
    .clk                      (clk),
    .reset                    (reset),
    .flush                    (flush),
    .scan_en                  (scan_en),
    .issue_valid              (issue_valid),
    .issue_ready              (issue_ready),
    .issue_opcode             (issue_opcode),
    .issue_thread             (issue_thread),
    .issue_src1               (issue_src1),
    .issue_src2               (issue_src2),
    .issue_src3               (issue_src3),
    .issue_dst                (issue_dst),
    .issue_register_valid     (issue_register_valid),
    .entry_allocated          (entry_allocated),
    .entry_newest             (entry_newest),
    .entry_thread             (entry_thread),
    .entry_register           (entry_register),
    .entry_written            (entry_written),
    .allocate_valid           (allocate_valid),
    .allocate_select          (allocate_select),
    .allocate_thread          (allocate_thread),
    .allocate_has_destination (allocate_has_destination),
    .allocate_store           (allocate_store),
    .allocate_reserved        (allocate_reserved),
    .allocate_register        (allocate_register),
    .allocate_sources         (allocate_sources),
    .origin_valid             (origin_valid),
    .origin_select            (origin_select),
    .origin_from_sram         (origin_from_sram),
    .read_select_a            (read_select_a),
    .read_select_b            (read_select_b),
    .read_select_c            (read_select_c),
    .read_word_a              (read_word_a),
    .read_word_b              (read_word_b),
    .read_word_c              (read_word_c),
    .sram_read_enable_a       (sram_read_enable_a),
    .sram_read_enable_b       (sram_read_enable_b),
    .sram_read_enable_c       (sram_read_enable_c),
    .sram_read_address_a      (sram_read_address_a),
    .sram_read_address_b      (sram_read_address_b),
    .sram_read_address_c      (sram_read_address_c),
    .sram_word_a              (sram_word_a),
    .sram_word_b              (sram_word_b),
    .sram_word_c              (sram_word_c),
    .repair_read              (repair_read),
    .repair_address           (repair_address),
    .repair_capture           (repair_capture),
    .load_valid               (load_valid),
    .load_data                (load_data),
    .load_parity              (load_parity),
    .inject_armed             (inject_armed),
    .inject_target            (inject_target),
    .inject_byte              (inject_byte),
    .inject_bit               (inject_bit),
    .inject_taken             (operand_inject_taken),
    .permute_valid            (permute_in_valid),
    .adder_valid              (adder_in_valid),
    .pipe_tag                 (pipe_tag),
    .pipe_injected            (pipe_injected),
    .permute_kind             (permute_kind),
    .permute_right            (permute_right),
    .permute_use              (permute_use),
    .adder_kind               (adder_kind),
    .adder_size               (adder_size),
    .operand_a                (operand_a),
    .operand_b                (operand_b),
    .operand_c                (operand_c),
    .load_word                (load_word),
    .load_word_valid          (load_word_valid)
  );

  // permute pipe, write port 1
  wire                 permute_inject_taken;
  wire                 permute_wr_valid;
  wire [TAG_WIDTH-1:0] permute_wr_tag;
  wire [143:0]         permute_wr_word;
  wire                 permute_wr_injected;
  wire [2:0]           permute_wr_error_operand;
  wire                 permute_wr_error_load;
  wire                 permute_ck_valid;
  wire [TAG_WIDTH-1:0] permute_ck_tag;
  wire                 permute_ck_error_predict;

  vxu_permute #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_permute (
    .clk                  (clk),
    .reset                (reset),
    .flush                (flush),
    .scan_en              (scan_en),
    .in_valid             (permute_in_valid),
    .in_tag               (pipe_tag),
    .in_injected          (pipe_injected),
    .in_kind              (permute_kind),
    .in_right             (permute_right),
    .in_use               (permute_use),
    .in_a                 (operand_a),
    .in_b                 (operand_b),
    .in_c                 (operand_c),
    .in_load              (load_word),
    .in_load_valid        (load_word_valid),
    .check_operand_enable (check_enable[0]),
    .check_load_enable    (check_enable[1]),
    .check_predict_enable (check_enable[2]),
    .inject_armed         (inject_armed),
    .inject_target        (inject_target),
    .inject_byte          (inject_byte),
    .inject_bit           (inject_bit),
    .inject_taken         (permute_inject_taken),
    .wr_valid             (permute_wr_valid),
    .wr_tag               (permute_wr_tag),
    .wr_word              (permute_wr_word),
    .wr_injected          (permute_wr_injected),
    .wr_error_operand     (permute_wr_error_operand),
    .wr_error_load        (permute_wr_error_load),
    .ck_valid             (permute_ck_valid),
    .ck_tag               (permute_ck_tag),
    .ck_error_predict     (permute_ck_error_predict)
  );

  // add pipe, write port 2
  wire                 adder_inject_taken;
  wire                 adder_wr_valid;
  wire [TAG_WIDTH-1:0] adder_wr_tag;
  wire [143:0]         adder_wr_word;
  wire [2:0]           adder_wr_status;
  wire                 adder_wr_injected;
  wire [1:0]           adder_wr_error_operand;
  wire                 adder_ck_valid;
  wire [TAG_WIDTH-1:0] adder_ck_tag;
  wire                 adder_ck_error_binary;
  wire                 adder_ck_error_decimal;
  wire                 adder_ck_error_sign;

  vxu_adder #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_adder (
    .clk                  (clk),
    .reset                (reset),
    .flush                (flush),
    .scan_en              (scan_en),
    .in_valid             (adder_in_valid),
    .in_tag               (pipe_tag),
    .in_injected          (pipe_injected),
    .in_kind              (adder_kind),
    .in_size              (adder_size),
    .in_a                 (operand_a),
    .in_b                 (operand_b),
    .check_operand_enable (check_enable[0]),
    .check_binary_enable  (check_enable[3]),
    .check_decimal_enable (check_enable[4]),
    .check_sign_enable    (check_enable[5]),
    .inject_armed         (inject_armed),
    .inject_target        (inject_target),
    .inject_byte          (inject_byte),
    .inject_bit           (inject_bit),
    .inject_taken         (adder_inject_taken),
    .wr_valid             (adder_wr_valid),
    .wr_tag               (adder_wr_tag),
    .wr_word              (adder_wr_word),
    .wr_status            (adder_wr_status),
    .wr_injected          (adder_wr_injected),
    .wr_error_operand     (adder_wr_error_operand),
    .ck_valid             (adder_ck_valid),
    .ck_tag               (adder_ck_tag),
    .ck_error_binary      (adder_ck_error_binary),
    .ck_error_decimal     (adder_ck_error_decimal),
    .ck_error_sign        (adder_ck_error_sign)
  );

  // working file
  vxu_wfile #(
    .WF_DEPTH  (WF_DEPTH),
    .TAG_WIDTH (TAG_WIDTH),
    .THREADS   (THREADS)
  ) u_wfile (
    .clk                      (clk),
    .reset                    (reset),
    .flush                    (flush),
    .scan_en                  (scan_en),
    .allocate_valid           (allocate_valid),
    .allocate_select          (allocate_select),
    .allocate_thread          (allocate_thread),
    .allocate_has_destination (allocate_has_destination),
    .allocate_store           (allocate_store),
    .allocate_reserved        (allocate_reserved),
    .allocate_register        (allocate_register),
    .allocate_sources         (allocate_sources),
    .origin_valid             (origin_valid),
    .origin_select            (origin_select),
    .origin_from_sram         (origin_from_sram),
    .free_select              (free_select),
    .write1_valid             (permute_wr_valid),
    .write1_tag               (permute_wr_tag),
    .write1_word              (permute_wr_word),
    .write1_injected          (permute_wr_injected),
    .write1_error_operand     (permute_wr_error_operand),
    .write1_error_load        (permute_wr_error_load),
    .write2_valid             (adder_wr_valid),
    .write2_tag               (adder_wr_tag),
    .write2_word              (adder_wr_word),
    .write2_status            (adder_wr_status),
    .write2_injected          (adder_wr_injected),
    .write2_error_operand     (adder_wr_error_operand),
    .check1_valid             (permute_ck_valid),
    .check1_tag               (permute_ck_tag),
    .check1_error_predict     (permute_ck_error_predict),
    .check2_valid             (adder_ck_valid),
    .check2_tag               (adder_ck_tag),
    .check2_error_binary      (adder_ck_error_binary),
    .check2_error_decimal     (adder_ck_error_decimal),
    .check2_error_sign        (adder_ck_error_sign),
    .read_select_a            (read_select_a),
    .read_select_b            (read_select_b),
    .read_select_c            (read_select_c),
    .read_word_a              (read_word_a),
    .read_word_b              (read_word_b),
    .read_word_c              (read_word_c),
    .retire_select            (retire_select),
    .retire_word              (retire_word),
    .entry_allocated          (entry_allocated),
    .entry_newest             (entry_newest),
    .entry_written            (entry_written),
    .entry_checked            (entry_checked),
    .entry_has_destination    (entry_has_destination),
    .entry_store              (entry_store),
    .entry_reserved           (entry_reserved),
    .entry_thread             (entry_thread),
    .entry_injected           (entry_injected),
    .entry_register           (entry_register),
    .entry_sources            (entry_sources),
    .entry_from_sram          (entry_from_sram),
    .entry_status             (entry_status),
    .entry_error              (entry_error)
  );

  // retirement, retry and repair
  wire retire_inject_taken;

  vxu_retire #(
    .WF_DEPTH  (WF_DEPTH),
    .TAG_WIDTH (TAG_WIDTH),
    .THREADS   (THREADS)
  ) u_retire (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .entry_allocated        (entry_allocated),
    .entry_written          (entry_written),
    .entry_checked          (entry_checked),
    .entry_has_destination  (entry_has_destination),
    .entry_store            (entry_store),
    .entry_reserved         (entry_reserved),
    .entry_thread           (entry_thread),
    .entry_injected         (entry_injected),
    .entry_register         (entry_register),
    .entry_sources          (entry_sources),
    .entry_from_sram        (entry_from_sram),
    .entry_status           (entry_status),
    .entry_error            (entry_error),
    .check1_valid           (permute_ck_valid),
    .check1_tag             (permute_ck_tag),
    .check1_error_predict   (permute_ck_error_predict),
    .check2_valid           (adder_ck_valid),
    .check2_tag             (adder_ck_tag),
    .check2_error_binary    (adder_ck_error_binary),
    .check2_error_decimal   (adder_ck_error_decimal),
    .check2_error_sign      (adder_ck_error_sign),
    .retire_select          (retire_select),
    .retire_word            (retire_word),
    .free_select            (free_select),
    .flush                  (flush),
    .issue_register_valid   (issue_register_valid),
    .issue_restart          (issue_restart),
    .issue_ready            (issue_ready),
    .sram_write_enable      (sram_write_enable),
    .sram_write_address     (sram_write_address),
    .sram_write_word_a      (sram_write_word_a),
    .sram_write_word_b      (sram_write_word_b),
    .sram_write_word_c      (sram_write_word_c),
    .repair_read            (repair_read),
    .repair_address         (repair_address),
    .repair_capture         (repair_capture),
    .repair_word_a          (operand_a),
    .repair_word_b          (operand_b),
    .repair_word_c          (operand_c),
    .complete_valid         (complete_valid),
    .complete_thread        (complete_thread),
    .complete_status        (complete_status),
    .retry_valid            (retry_valid),
    .store_valid            (store_valid),
    .store_data             (store_data),
    .store_parity           (store_parity),
    .check_retire_enable    (check_enable[6]),
    .inject_armed           (inject_armed),
    .inject_target          (inject_target),
    .inject_byte            (inject_byte),
    .inject_bit             (inject_bit),
    .inject_copy            (inject_copy),
    .inject_taken           (retire_inject_taken),
    .inject_resolved        (inject_resolved),
    .inject_discarded       (inject_discarded),
    .count_retry            (count_retry),
    .count_error            (count_error),
    .count_uncorrectable    (count_uncorrectable),
    .uncorrectable_mask     (uncorrectable_mask),
    .uncorrectable_register (uncorrectable_register),
    .uncorrectable_thread   (uncorrectable_thread)
  );

  // Only one target is armed at a time, so at most one of these is high.
  assign inject_taken = operand_inject_taken | permute_inject_taken | adder_inject_taken | retire_inject_taken;
