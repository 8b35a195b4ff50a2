// ============================================================================
// pipestone_core.sv  Core: units, memories and crossings
// ============================================================================

module pipestone_core #(
    parameter int CORR_COLUMNS = 8
) (
    input  logic        core_clk,
    input  logic        rst_n,
    output logic        irq,

    input  logic        pix_clk,
    input  logic [9:0]  pix_data,
    input  logic        pix_line_valid,
    input  logic        pix_frame_valid,

    input  logic        rpt_clk,
    output logic [15:0] rpt_data,
    output logic        rpt_valid,
    input  logic        rpt_ready,

    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        bist_go,
    output logic        bist_done,
    output logic        bist_fail
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic core_rst_n;
    logic pix_rst_n;
    logic rpt_rst_n;

    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    reset_sync u_pix_reset (
        .clk        (pix_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (pix_rst_n)
    );

    reset_sync u_rpt_reset (
        .clk        (rpt_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rpt_rst_n)
    );

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------
    // Pixel FIFO
    logic              pix_fifo_wr_en;
    logic [11:0]       pix_fifo_wr_data;
    logic              pix_fifo_full;
    logic              pix_fifo_rd_en;
    logic [11:0]       pix_fifo_rd_data;
    logic              pix_fifo_empty;

    // Memory BIST bus
    logic              bist_active;
    logic              bist_clear;
    logic              bist_en;
    logic              bist_men;
    logic              bist_wen;
    logic              bist_ren;
    logic [10:0]       bist_addr;
    logic              bist_data;
    logic [10:0]       bist_fail_bits;
    logic              bist_running;
    logic              event_bist_done;

    // Configuration
    logic              capture_enable;
    logic [1:0]        binning;
    logic [8:0][31:0]  homography;
    logic [15:0]       scale;
    logic [31:0]       site_grid;
    logic [63:0]       site_enable;
    logic [15:0]       threshold;
    logic              commit_take;
    logic              soft_reset;

    // Pipeline control
    logic              pipe_clear;
    logic              capture_allow;
    logic              capture_busy;
    logic              capture_store;
    logic              capturing;
    logic              frame_start;
    logic              frame_dropped;
    logic              frame_done;
    logic [8:0]        rows_written;
    logic              prev_store;
    logic [1:0]        store_valid;
    logic              newest_store;
    logic [15:0]       newest_frame;
    logic [15:0]       latest_frame_start;
    logic [15:0]       pair_count;
    logic              pair_busy;
    logic              event_pair_done;

    // Frame writes
    logic              fe_wr_en;
    logic              fe_wr_store;
    logic [1:0]        fe_wr_bank;
    logic [10:0]       fe_wr_addr;
    logic [63:0]       fe_wr_data;

    // Frame reads
    logic [3:0]        warp_rd_en;
    logic [3:0][10:0]  warp_rd_addr;
    logic [3:0][63:0]  warp_rd_data;
    logic [3:0]        corr_rd_en;
    logic [3:0][10:0]  corr_rd_addr;
    logic [3:0][63:0]  corr_rd_data;

    // Warp control
    logic              warp_start;
    logic [5:0]        warp_site;
    logic [7:0]        warp_corner_x;
    logic [7:0]        warp_corner_y;
    logic              warp_half;
    logic [2:0]        warp_status_in;
    logic [8:0]        prev_rows;
    logic              warp_busy;
    logic              warp_done;
    logic [2:0]        warp_status;
    logic [15:0]       warp_template_sum;
    logic [23:0]       warp_template_sqsum;

    // Template buffer
    logic              tb_wr_en;
    logic [7:0]        tb_wr_addr;
    logic [15:0]       tb_wr_data;
    logic              tb_rd_en;
    logic [7:0]        tb_rd_addr;
    logic [15:0]       tb_rd_data;

    // Correlator control
    logic              corr_start;
    logic [5:0]        corr_site;
    logic [7:0]        corr_corner_x;
    logic [7:0]        corr_corner_y;
    logic              corr_half;
    logic [2:0]        corr_status_in;
    logic [15:0]       corr_template_sum;
    logic [23:0]       corr_template_sqsum;
    logic              corr_busy;
    logic              corr_done;

    // Score stream
    logic              pf_start;
    logic [5:0]        pf_site;
    logic [7:0]        pf_corner_x;
    logic [7:0]        pf_corner_y;
    logic [2:0]        pf_status;
    logic [32:0]       pf_den_t;
    logic              pf_score_valid;
    logic [7:0]        pf_score_index;
    logic signed [24:0] pf_score;
    logic              pf_end;
    logic              pf_busy;

    // Records
    logic              rec_wr_en;
    logic [5:0]        rec_wr_addr;
    logic [63:0]       rec_wr_data;
    logic              rec_rd_req;
    logic [5:0]        rec_rd_addr;
    logic              rec_rd_valid;
    logic [63:0]       rec_rd_data;
    logic              site_done;
    logic              event_site_rejected;
    logic              event_site_flagged;

    // Fit
    logic              fit_valid;
    logic              fit_ready;
    logic [2:0]        fit_status;
    logic signed [8:0] fit_ex;
    logic signed [8:0] fit_ey;
    logic [15:0]       fit_weight;
    logic [7:0]        fit_corner_x;
    logic [7:0]        fit_corner_y;
    logic              pair_start;
    logic              pair_last;
    logic [15:0]       prev_frame;
    logic [15:0]       cur_frame;
    logic              packet_busy;
    logic              packet_done;

    // Report FIFO
    logic              rpt_fifo_wr_en;
    logic [15:0]       rpt_fifo_wr_data;
    logic              rpt_fifo_full;

    // SPI handshake
    logic              spi_req_toggle;
    logic              spi_req_write;
    logic [6:0]        spi_req_addr;
    logic [31:0]       spi_req_wdata;
    logic              spi_ack_toggle;
    logic [31:0]       spi_ack_rdata;

    // Per-macro BIST fail bits
    logic [7:0]        bist_fail_banks;
    logic              bist_fail_line;
    logic              bist_fail_template;
    logic              bist_fail_records;

    assign bist_fail_bits = {bist_fail_records, bist_fail_template, bist_fail_line, bist_fail_banks};

    // ------------------------------------------------------------------------
    // Pixel capture and pixel FIFO
    // ------------------------------------------------------------------------
    pix_capture u_pix_capture (
        .pix_clk         (pix_clk),
        .pix_rst_n       (pix_rst_n),
        .pix_data        (pix_data),
        .pix_line_valid  (pix_line_valid),
        .pix_frame_valid (pix_frame_valid),
        .fifo_wr_en      (pix_fifo_wr_en),
        .fifo_wr_data    (pix_fifo_wr_data),
        .fifo_full       (pix_fifo_full)
    );

    gray_fifo #(
        .WIDTH      (12),
        .DEPTH_LOG2 (3)
    ) u_pix_fifo (
        .wr_clk   (pix_clk),
        .wr_rst_n (pix_rst_n),
        .wr_en    (pix_fifo_wr_en),
        .wr_data  (pix_fifo_wr_data),
        .wr_full  (pix_fifo_full),
        .rd_clk   (core_clk),
        .rd_rst_n (core_rst_n),
        .rd_en    (pix_fifo_rd_en),
        .rd_data  (pix_fifo_rd_data),
        .rd_empty (pix_fifo_empty)
    );

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------
    front_end u_front_end (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .clear          (pipe_clear),
        .fifo_rd_en     (pix_fifo_rd_en),
        .fifo_rd_data   (pix_fifo_rd_data),
        .fifo_empty     (pix_fifo_empty),
        .binning        (binning),
        .capture_enable (capture_enable),
        .capture_allow  (capture_allow),
        .capture_busy   (capture_busy),
        .capture_store  (capture_store),
        .capturing      (capturing),
        .frame_start    (frame_start),
        .frame_dropped  (frame_dropped),
        .frame_done     (frame_done),
        .rows_written   (rows_written),
        .wr_en          (fe_wr_en),
        .wr_store       (fe_wr_store),
        .wr_bank        (fe_wr_bank),
        .wr_addr        (fe_wr_addr),
        .wr_data        (fe_wr_data),
        .bist_clear     (bist_clear),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_fail      (bist_fail_line)
    );

    // ------------------------------------------------------------------------
    // Frame store
    // ------------------------------------------------------------------------
    frame_store u_frame_store (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .prev_store   (prev_store),
        .bist_active  (bist_active),
        .wr_en        (fe_wr_en),
        .wr_store     (fe_wr_store),
        .wr_bank      (fe_wr_bank),
        .wr_addr      (fe_wr_addr),
        .wr_data      (fe_wr_data),
        .warp_rd_en   (warp_rd_en),
        .warp_rd_addr (warp_rd_addr),
        .warp_rd_data (warp_rd_data),
        .corr_rd_en   (corr_rd_en),
        .corr_rd_addr (corr_rd_addr),
        .corr_rd_data (corr_rd_data),
        .bist_clear   (bist_clear),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_fail    (bist_fail_banks)
    );

    // ------------------------------------------------------------------------
    // Warp engine and template buffer
    // ------------------------------------------------------------------------
    warp_engine u_warp_engine (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .clear           (pipe_clear),
        .start           (warp_start),
        .site            (warp_site),
        .corner_x        (warp_corner_x),
        .corner_y        (warp_corner_y),
        .half            (warp_half),
        .status_in       (warp_status_in),
        .homography      (homography),
        .prev_rows       (prev_rows),
        .busy            (warp_busy),
        .done            (warp_done),
        .status          (warp_status),
        .template_sum    (warp_template_sum),
        .template_sqsum  (warp_template_sqsum),
        .rd_en           (warp_rd_en),
        .rd_addr         (warp_rd_addr),
        .rd_data         (warp_rd_data),
        .tb_wr_en        (tb_wr_en),
        .tb_wr_addr      (tb_wr_addr),
        .tb_wr_data      (tb_wr_data)
    );

    template_buffer u_template_buffer (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .wr_en      (tb_wr_en),
        .wr_addr    (tb_wr_addr),
        .wr_data    (tb_wr_data),
        .rd_en      (tb_rd_en),
        .rd_addr    (tb_rd_addr),
        .rd_data    (tb_rd_data),
        .bist_clear (bist_clear),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_fail  (bist_fail_template)
    );

    // ------------------------------------------------------------------------
    // Correlator
    // ------------------------------------------------------------------------
    correlator #(
        .CORR_COLUMNS (CORR_COLUMNS)
    ) u_correlator (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .clear          (pipe_clear),
        .test_mode      (test_mode),
        .start          (corr_start),
        .site           (corr_site),
        .corner_x       (corr_corner_x),
        .corner_y       (corr_corner_y),
        .half           (corr_half),
        .status_in      (corr_status_in),
        .template_sum   (corr_template_sum),
        .template_sqsum (corr_template_sqsum),
        .busy           (corr_busy),
        .done           (corr_done),
        .rd_en          (corr_rd_en),
        .rd_addr        (corr_rd_addr),
        .rd_data        (corr_rd_data),
        .tb_rd_en       (tb_rd_en),
        .tb_rd_addr     (tb_rd_addr),
        .tb_rd_data     (tb_rd_data),
        .pf_start       (pf_start),
        .pf_site        (pf_site),
        .pf_corner_x    (pf_corner_x),
        .pf_corner_y    (pf_corner_y),
        .pf_status      (pf_status),
        .pf_den_t       (pf_den_t),
        .pf_score_valid (pf_score_valid),
        .pf_score_index (pf_score_index),
        .pf_score       (pf_score),
        .pf_end         (pf_end),
        .pf_busy        (pf_busy)
    );

    // ------------------------------------------------------------------------
    // Peak fit and match store
    // ------------------------------------------------------------------------
    peak_fit u_peak_fit (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .clear          (pipe_clear),
        .threshold      (threshold),
        .pair_count     (pair_count[7:0]),
        .pf_start       (pf_start),
        .pf_site        (pf_site),
        .pf_corner_x    (pf_corner_x),
        .pf_corner_y    (pf_corner_y),
        .pf_status      (pf_status),
        .pf_den_t       (pf_den_t),
        .pf_score_valid (pf_score_valid),
        .pf_score_index (pf_score_index),
        .pf_score       (pf_score),
        .pf_end         (pf_end),
        .pf_busy        (pf_busy),
        .rec_wr_en      (rec_wr_en),
        .rec_wr_addr    (rec_wr_addr),
        .rec_wr_data    (rec_wr_data),
        .fit_valid      (fit_valid),
        .fit_ready      (fit_ready),
        .fit_status     (fit_status),
        .fit_ex         (fit_ex),
        .fit_ey         (fit_ey),
        .fit_weight     (fit_weight),
        .fit_corner_x   (fit_corner_x),
        .fit_corner_y   (fit_corner_y),
        .site_done      (site_done),
        .site_rejected  (event_site_rejected),
        .site_flagged   (event_site_flagged)
    );

    match_store u_match_store (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .wr_en      (rec_wr_en),
        .wr_addr    (rec_wr_addr),
        .wr_data    (rec_wr_data),
        .rd_req     (rec_rd_req),
        .rd_addr    (rec_rd_addr),
        .rd_valid   (rec_rd_valid),
        .rd_data    (rec_rd_data),
        .bist_clear (bist_clear),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_fail  (bist_fail_records)
    );

    // ------------------------------------------------------------------------
    // Fit accumulator and report port
    // ------------------------------------------------------------------------
    fit_accumulator u_fit_accumulator (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .clear        (pipe_clear),
        .scale        (scale),
        .fit_valid    (fit_valid),
        .fit_ready    (fit_ready),
        .fit_status   (fit_status),
        .fit_ex       (fit_ex),
        .fit_ey       (fit_ey),
        .fit_weight   (fit_weight),
        .fit_corner_x (fit_corner_x),
        .fit_corner_y (fit_corner_y),
        .pair_start   (pair_start),
        .pair_last    (pair_last),
        .pair_count   (pair_count),
        .prev_frame   (prev_frame),
        .cur_frame    (cur_frame),
        .fifo_wr_en   (rpt_fifo_wr_en),
        .fifo_wr_data (rpt_fifo_wr_data),
        .fifo_full    (rpt_fifo_full),
        .packet_busy  (packet_busy),
        .packet_done  (packet_done)
    );

    report_port u_report_port (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .wr_en      (rpt_fifo_wr_en),
        .wr_data    (rpt_fifo_wr_data),
        .wr_full    (rpt_fifo_full),
        .rpt_clk    (rpt_clk),
        .rpt_rst_n  (rpt_rst_n),
        .rpt_data   (rpt_data),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (rpt_ready),
        .test_mode  (test_mode),
        .scan_out   (8'h00)
    );

    // ------------------------------------------------------------------------
    // SPI and registers
    // ------------------------------------------------------------------------
    spi_slave u_spi_slave (
        .spi_sclk   (spi_sclk),
        .rst_n      (rst_n),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .req_toggle (spi_req_toggle),
        .req_write  (spi_req_write),
        .req_addr   (spi_req_addr),
        .req_wdata  (spi_req_wdata),
        .ack_toggle (spi_ack_toggle),
        .ack_rdata  (spi_ack_rdata)
    );

    register_file #(
        .CORR_COLUMNS (CORR_COLUMNS)
    ) u_register_file (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .req_toggle          (spi_req_toggle),
        .req_write           (spi_req_write),
        .req_addr            (spi_req_addr),
        .req_wdata           (spi_req_wdata),
        .ack_toggle          (spi_ack_toggle),
        .ack_rdata           (spi_ack_rdata),
        .capture_enable      (capture_enable),
        .binning             (binning),
        .homography          (homography),
        .scale               (scale),
        .site_grid           (site_grid),
        .site_enable         (site_enable),
        .threshold           (threshold),
        .commit_take         (commit_take),
        .soft_reset          (soft_reset),
        .pair_busy           (pair_busy),
        .capturing           (capturing),
        .store_valid         (store_valid),
        .newest_store        (newest_store),
        .packet_busy         (packet_busy),
        .bist_running        (bist_running),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail),
        .bist_fail_bits      (bist_fail_bits),
        .event_pair_done     (event_pair_done),
        .event_frame_dropped (frame_dropped),
        .event_bist_done     (event_bist_done),
        .event_site_rejected (event_site_rejected),
        .event_site_flagged  (event_site_flagged),
        .newest_frame        (newest_frame),
        .latest_frame_start  (latest_frame_start),
        .pair_count          (pair_count),
        .rec_rd_req          (rec_rd_req),
        .rec_rd_addr         (rec_rd_addr),
        .rec_rd_valid        (rec_rd_valid),
        .rec_rd_data         (rec_rd_data),
        .irq                 (irq)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    sequencer u_sequencer (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .soft_reset          (soft_reset),
        .bist_active         (bist_active),
        .pipe_clear          (pipe_clear),
        .capture_enable      (capture_enable),
        .capture_allow       (capture_allow),
        .capture_busy        (capture_busy),
        .capture_store       (capture_store),
        .frame_start         (frame_start),
        .frame_done          (frame_done),
        .rows_written        (rows_written),
        .commit_take         (commit_take),
        .site_grid           (site_grid),
        .site_enable         (site_enable),
        .prev_store          (prev_store),
        .store_valid         (store_valid),
        .newest_store        (newest_store),
        .newest_frame        (newest_frame),
        .latest_frame_start  (latest_frame_start),
        .pair_count          (pair_count),
        .pair_busy           (pair_busy),
        .event_pair_done     (event_pair_done),
        .warp_start          (warp_start),
        .warp_site           (warp_site),
        .warp_corner_x       (warp_corner_x),
        .warp_corner_y       (warp_corner_y),
        .warp_half           (warp_half),
        .warp_status_in      (warp_status_in),
        .prev_rows           (prev_rows),
        .warp_busy           (warp_busy),
        .warp_done           (warp_done),
        .warp_status         (warp_status),
        .warp_template_sum   (warp_template_sum),
        .warp_template_sqsum (warp_template_sqsum),
        .corr_start          (corr_start),
        .corr_site           (corr_site),
        .corr_corner_x       (corr_corner_x),
        .corr_corner_y       (corr_corner_y),
        .corr_half           (corr_half),
        .corr_status_in      (corr_status_in),
        .corr_template_sum   (corr_template_sum),
        .corr_template_sqsum (corr_template_sqsum),
        .corr_busy           (corr_busy),
        .corr_done           (corr_done),
        .site_done           (site_done),
        .pair_start          (pair_start),
        .pair_last           (pair_last),
        .prev_frame          (prev_frame),
        .cur_frame           (cur_frame),
        .packet_busy         (packet_busy),
        .packet_done         (packet_done)
    );

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------
    bist_controller u_bist_controller (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .bist_go         (bist_go),
        .bist_active     (bist_active),
        .bist_clear      (bist_clear),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_data       (bist_data),
        .fail_bits       (bist_fail_bits),
        .bist_running    (bist_running),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .event_bist_done (event_bist_done)
    );

endmodule
