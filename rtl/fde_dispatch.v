// East dispatch unit: command queue, selector, dispatch buffer and the state
// of the 24 drives. The selector reads registered scores and credits that
// already hold the previous cycle's commit, and its one-hot commit picks each
// drive's next state, so one dispatch leaves per cycle.
module fde_dispatch (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_rst,
    input  wire         test_mode,
    input  wire         cbus_valid,
    input  wire [155:0] cbus_data,
    output wire         cbus_credit,
    output wire         drv_dsp_valid,
    input  wire         drv_dsp_ready,
    output wire [149:0] drv_dsp_data,
    input  wire [23:0]  drv_crd_return,
    input  wire [95:0]  drv_cong_level,
    output wire         entry_valid,
    output wire [10:0]  entry_tag,
    output wire [2:0]   entry_mask,
    output wire [59:0]  entry_data,
    output reg  [23:0]  cycle_count,
    input  wire         est_next_valid,
    input  wire [4:0]   est_next_drive,
    input  wire         est_valid,
    input  wire [23:0]  est_select,
    input  wire [4:0]   est_drive,
    input  wire [23:0]  est_latency,
    output wire         reload_hold,
    input  wire         cpl_drained,
    input  wire         mreq_valid,
    input  wire         mreq_write,
    input  wire [11:0]  mreq_addr,
    input  wire [31:0]  mreq_wdata,
    output wire         mrsp_valid,
    output wire [31:0]  mrsp_rdata
);

    // Cycle counter
    always @(posedge clk) begin
        if (rst)
            cycle_count <= 24'd0;
        else
            cycle_count <= cycle_count + 24'd1;
    end

    // Command queue
    wire         head_valid;
    wire [155:0] head_data;
    wire [71:0]  head_select;
    wire         pop;

    fde_cmd_queue u_queue (
        .clk         (clk),
        .rst         (rst),
        .test_mode   (test_mode),
        .cbus_valid  (cbus_valid),
        .cbus_data   (cbus_data),
        .cbus_credit (cbus_credit),
        .pop         (pop),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .head_select (head_select)
    );

    // Selector
    wire [623:0] scores;
    wire [23:0]  credit_nonzero;
    wire [2:0]   occupancy;
    wire         commit;
    wire [23:0]  commit_drive_select;
    wire [149:0] commit_word;
    wire         write_busy;

    fde_selector u_selector (
        .clk                 (clk),
        .rst                 (rst),
        .test_mode           (test_mode),
        .head_valid          (head_valid),
        .head_data           (head_data),
        .head_select         (head_select),
        .scores              (scores),
        .credit_nonzero      (credit_nonzero),
        .occupancy           (occupancy),
        .stop                (reload_hold),
        .cycle_count         (cycle_count),
        .commit              (commit),
        .commit_drive_select (commit_drive_select),
        .commit_word         (commit_word),
        .pop                 (pop),
        .write_busy          (write_busy),
        .entry_valid         (entry_valid),
        .entry_tag           (entry_tag),
        .entry_mask          (entry_mask),
        .entry_data          (entry_data)
    );

    // Dispatch buffer and port
    fde_dispatch_buffer u_buffer (
        .clk             (clk),
        .rst             (rst),
        .port_rst        (port_rst),
        .test_mode       (test_mode),
        .commit          (commit),
        .commit_word     (commit_word),
        .commit_possible (head_valid),
        .occupancy       (occupancy),
        .drv_dsp_valid   (drv_dsp_valid),
        .drv_dsp_ready   (drv_dsp_ready),
        .drv_dsp_data    (drv_dsp_data)
    );

    // Weights, reload and register reads
    wire [7:0]   out_weight;
    wire [7:0]   score_weight;
    wire [25:0]  out_weight_negative;
    wire [7:0]   cong_weight;
    wire [23:0]  reload_write;
    wire [18:0]  reload_sum;
    wire [263:0] outstandings;
    wire [671:0] means;
    wire [671:0] deviations;
    wire [143:0] credits;

    fde_weight_control u_weights (
        .clk                 (clk),
        .rst                 (rst),
        .mreq_valid          (mreq_valid),
        .mreq_write          (mreq_write),
        .mreq_addr           (mreq_addr),
        .mreq_wdata          (mreq_wdata),
        .mrsp_valid          (mrsp_valid),
        .mrsp_rdata          (mrsp_rdata),
        .cpl_drained         (cpl_drained),
        .write_busy          (write_busy),
        .outstandings        (outstandings),
        .means               (means),
        .deviations          (deviations),
        .credits             (credits),
        .scores              (scores),
        .out_weight          (out_weight),
        .score_weight        (score_weight),
        .out_weight_negative (out_weight_negative),
        .cong_weight         (cong_weight),
        .reload_hold         (reload_hold),
        .reload_write        (reload_write),
        .reload_sum          (reload_sum)
    );

    // Estimate update
    wire [27:0] estimate_mean;
    wire [27:0] estimate_deviation;

    fde_estimator u_estimator (
        .clk            (clk),
        .test_mode      (test_mode),
        .next_valid     (est_next_valid),
        .next_drive     (est_next_drive),
        .event_valid    (est_valid),
        .event_drive    (est_drive),
        .latency        (est_latency),
        .means          (means),
        .deviations     (deviations),
        .mean_next      (estimate_mean),
        .deviation_next (estimate_deviation)
    );

    // Drive state
    genvar g;
    generate
        for (g = 0; g < 24; g = g + 1) begin : g_drive
            fde_drive_state u_drive (
                .clk                 (clk),
                .rst                 (rst),
                .test_mode           (test_mode),
                .commit              (commit_drive_select[g]),
                .estimate_hit        (est_select[g]),
                .estimate_mean       (estimate_mean),
                .estimate_deviation  (estimate_deviation),
                .credit_return       (drv_crd_return[g]),
                .congestion_level    (drv_cong_level[4*g +: 4]),
                .out_weight          (out_weight),
                .score_weight        (score_weight),
                .out_weight_negative (out_weight_negative),
                .cong_weight         (cong_weight),
                .reload_write        (reload_write[g]),
                .reload_sum          (reload_sum),
                .credit              (credits[6*g +: 6]),
                .credit_nonzero      (credit_nonzero[g]),
                .outstanding         (outstandings[11*g +: 11]),
                .mean                (means[28*g +: 28]),
                .deviation           (deviations[28*g +: 28]),
                .score               (scores[26*g +: 26])
            );
        end
    endgenerate

endmodule
