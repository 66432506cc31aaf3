// mikkeli-fde command dispatch engine. Commands flow west to east from the
// transport to the drives; completions flow east to west back to the hosts.
// This level holds the reset pipeline, the mid-length stations and the units.
module mikkeli_fde #(
    parameter TAG_DEPTH = 1024
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         mgmt_clk,
    input  wire         mgmt_rst_n,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [127:0] cmd_data,

    output wire         hcpl_valid,
    input  wire         hcpl_ready,
    output wire [63:0]  hcpl_data,

    output wire         drv_dsp_valid,
    input  wire         drv_dsp_ready,
    output wire [149:0] drv_dsp_data,

    input  wire         drv_cpl_valid,
    output wire         drv_cpl_ready,
    input  wire [23:0]  drv_cpl_data,

    input  wire [23:0]  drv_crd_return,
    input  wire [95:0]  drv_cong_level,

    input  wire         ft_in_valid,
    output wire         ft_in_ready,
    input  wire [255:0] ft_in_data,
    output wire         ft_out_valid,
    input  wire         ft_out_ready,
    output wire [255:0] ft_out_data,

    input  wire         reg_req,
    output wire         reg_ack,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = 17'b0;

    // Resets
    wire core_rst_sync;
    wire mgmt_rst;
    reg  core_rst_stage;
    reg  rst_west;
    reg  rst_mid;
    reg  rst_east;

    fde_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (scan_mode),
        .rst       (core_rst_sync)
    );

    fde_reset_sync u_mgmt_reset (
        .clk       (mgmt_clk),
        .rst_n     (mgmt_rst_n),
        .test_mode (scan_mode),
        .rst       (mgmt_rst)
    );

    // The control port's copy of the core reset holds reg_ack low while the core is in reset
    wire core_rst_mgmt;

    fde_reset_sync u_core_reset_mgmt (
        .clk       (mgmt_clk),
        .rst_n     (rst_n),
        .test_mode (scan_mode),
        .rst       (core_rst_mgmt)
    );

    // Two stages carry the core reset along the strip
    always @(posedge clk) begin
        core_rst_stage <= core_rst_sync;
        rst_west <= core_rst_stage;
        rst_mid <= core_rst_stage;
        rst_east <= core_rst_stage;
    end

    // Management request bus
    wire        mreq_valid;
    wire        mreq_write;
    wire [11:0] mreq_addr;
    wire [31:0] mreq_wdata;
    wire        mreq_east_valid;
    wire        west_mrsp_valid;
    wire [31:0] west_mrsp_rdata;
    wire        east_mrsp_valid;
    wire [31:0] east_mrsp_rdata;

    fde_mgmt_bridge u_bridge (
        .mgmt_clk        (mgmt_clk),
        .mgmt_rst        (mgmt_rst),
        .clk             (clk),
        .rst             (rst_west),
        .core_rst_mgmt   (core_rst_mgmt),
        .reg_req         (reg_req),
        .reg_ack         (reg_ack),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .mreq_valid      (mreq_valid),
        .mreq_east_valid (mreq_east_valid),
        .mreq_write      (mreq_write),
        .mreq_addr       (mreq_addr),
        .mreq_wdata      (mreq_wdata),
        .west_mrsp_valid (west_mrsp_valid),
        .west_mrsp_rdata (west_mrsp_rdata),
        .east_mrsp_valid (east_mrsp_valid),
        .east_mrsp_rdata (east_mrsp_rdata)
    );

    wire        mreq_mid_valid;
    wire [44:0] mreq_mid_data;

    fde_station #(.WIDTH(45)) u_mreq_station (
        .clk       (clk),
        .rst       (rst_mid),
        .test_mode (scan_mode),
        .in_valid  (mreq_east_valid),
        .in_data   ({mreq_write, mreq_addr, mreq_wdata}),
        .out_valid (mreq_mid_valid),
        .out_data  (mreq_mid_data)
    );

    wire        east_mreq_valid = mreq_mid_valid;
    wire        east_mreq_write = mreq_mid_data[44];
    wire [11:0] east_mreq_addr = mreq_mid_data[43:32];
    wire [31:0] east_mreq_wdata = mreq_mid_data[31:0];
    wire        dispatch_mrsp_valid;
    wire [31:0] dispatch_mrsp_rdata;
    wire        completion_mrsp_valid;
    wire [31:0] completion_mrsp_rdata;

    fde_station #(.WIDTH(32)) u_mrsp_station (
        .clk       (clk),
        .rst       (rst_mid),
        .test_mode (scan_mode),
        .in_valid  (dispatch_mrsp_valid | completion_mrsp_valid),
        .in_data   (dispatch_mrsp_rdata | completion_mrsp_rdata),
        .out_valid (east_mrsp_valid),
        .out_data  (east_mrsp_rdata)
    );

    // West: ingress, tag pool, host completion output
    wire         tag_valid;
    wire [10:0]  tag_next;
    wire         tag_take;
    wire         tag_free_valid;
    wire [10:0]  tag_free;
    wire         ref_valid;
    wire [21:0]  ref_data;
    wire         ref_ready;
    wire         release_valid;
    wire [3:0]   release_host;
    wire         cbus_valid;
    wire [155:0] cbus_data;
    wire         cbus_credit;
    wire         rbus_valid;
    wire [61:0]  rbus_data;
    wire         rbus_credit;

    fde_ingress u_ingress (
        .clk           (clk),
        .rst           (rst_west),
        .port_rst      (core_rst_sync),
        .test_mode     (scan_mode),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .cmd_data      (cmd_data),
        .tag_valid     (tag_valid),
        .tag_next      (tag_next),
        .tag_take      (tag_take),
        .ref_valid     (ref_valid),
        .ref_data      (ref_data),
        .ref_ready     (ref_ready),
        .release_valid (release_valid),
        .release_host  (release_host),
        .cbus_valid    (cbus_valid),
        .cbus_data     (cbus_data),
        .cbus_credit   (cbus_credit),
        .mreq_valid    (mreq_valid),
        .mreq_write    (mreq_write),
        .mreq_addr     (mreq_addr),
        .mreq_wdata    (mreq_wdata),
        .mrsp_valid    (west_mrsp_valid),
        .mrsp_rdata    (west_mrsp_rdata)
    );

    fde_tag_pool #(.TAG_DEPTH(TAG_DEPTH)) u_tag_pool (
        .clk        (clk),
        .rst        (rst_west),
        .tag_valid  (tag_valid),
        .tag_next   (tag_next),
        .tag_take   (tag_take),
        .free_valid (tag_free_valid),
        .free_tag   (tag_free)
    );

    wire         rbus_mid_valid;
    wire [61:0]  rbus_mid_data;

    fde_hcpl_out u_hcpl_out (
        .clk            (clk),
        .rst            (rst_west),
        .port_rst       (core_rst_sync),
        .test_mode      (scan_mode),
        .rbus_valid     (rbus_mid_valid),
        .rbus_data      (rbus_mid_data),
        .rbus_credit    (rbus_credit),
        .ref_valid      (ref_valid),
        .ref_data       (ref_data),
        .ref_ready      (ref_ready),
        .hcpl_valid     (hcpl_valid),
        .hcpl_ready     (hcpl_ready),
        .hcpl_data      (hcpl_data),
        .tag_free_valid (tag_free_valid),
        .tag_free       (tag_free),
        .release_valid  (release_valid),
        .release_host   (release_host)
    );

    // Command bus and return bus stations
    wire         cbus_mid_valid;
    wire [155:0] cbus_mid_data;
    wire         cbus_east_credit;
    wire         rbus_east_credit;

    fde_station #(.WIDTH(156)) u_cbus_station (
        .clk       (clk),
        .rst       (rst_mid),
        .test_mode (scan_mode),
        .in_valid  (cbus_valid),
        .in_data   (cbus_data),
        .out_valid (cbus_mid_valid),
        .out_data  (cbus_mid_data)
    );

    fde_pulse_station u_cbus_credit_station (
        .clk       (clk),
        .rst       (rst_mid),
        .in_pulse  (cbus_east_credit),
        .out_pulse (cbus_credit)
    );

    wire         rbus_east_valid;
    wire [61:0]  rbus_east_data;

    fde_station #(.WIDTH(62)) u_rbus_station (
        .clk       (clk),
        .rst       (rst_mid),
        .test_mode (scan_mode),
        .in_valid  (rbus_east_valid),
        .in_data   (rbus_east_data),
        .out_valid (rbus_mid_valid),
        .out_data  (rbus_mid_data)
    );

    fde_pulse_station u_rbus_credit_station (
        .clk       (clk),
        .rst       (rst_mid),
        .in_pulse  (rbus_credit),
        .out_pulse (rbus_east_credit)
    );

    // Feedthrough
    fde_feedthrough u_feedthrough (
        .clk          (clk),
        .rst          (rst_mid),
        .port_rst     (core_rst_sync),
        .test_mode    (scan_mode),
        .ft_in_valid  (ft_in_valid),
        .ft_in_ready  (ft_in_ready),
        .ft_in_data   (ft_in_data),
        .ft_out_valid (ft_out_valid),
        .ft_out_ready (ft_out_ready),
        .ft_out_data  (ft_out_data)
    );

    // East: selector, drive state and dispatch
    wire        entry_valid;
    wire [10:0] entry_tag;
    wire [2:0]  entry_mask;
    wire [59:0] entry_data;
    wire [23:0] cycle_count;
    wire        est_next_valid;
    wire [4:0]  est_next_drive;
    wire        est_valid;
    wire [23:0] est_select;
    wire [4:0]  est_drive;
    wire [23:0] est_latency;
    wire        reload_hold;
    wire        cpl_drained;

    fde_dispatch u_dispatch (
        .clk            (clk),
        .rst            (rst_east),
        .port_rst       (core_rst_sync),
        .test_mode      (scan_mode),
        .cbus_valid     (cbus_mid_valid),
        .cbus_data      (cbus_mid_data),
        .cbus_credit    (cbus_east_credit),
        .drv_dsp_valid  (drv_dsp_valid),
        .drv_dsp_ready  (drv_dsp_ready),
        .drv_dsp_data   (drv_dsp_data),
        .drv_crd_return (drv_crd_return),
        .drv_cong_level (drv_cong_level),
        .entry_valid    (entry_valid),
        .entry_tag      (entry_tag),
        .entry_mask     (entry_mask),
        .entry_data     (entry_data),
        .cycle_count    (cycle_count),
        .est_next_valid (est_next_valid),
        .est_next_drive (est_next_drive),
        .est_valid      (est_valid),
        .est_select     (est_select),
        .est_drive      (est_drive),
        .est_latency    (est_latency),
        .reload_hold    (reload_hold),
        .cpl_drained    (cpl_drained),
        .mreq_valid     (east_mreq_valid),
        .mreq_write     (east_mreq_write),
        .mreq_addr      (east_mreq_addr),
        .mreq_wdata     (east_mreq_wdata),
        .mrsp_valid     (dispatch_mrsp_valid),
        .mrsp_rdata     (dispatch_mrsp_rdata)
    );

    // East: completion, in-flight store and histograms
    fde_completion #(.TAG_DEPTH(TAG_DEPTH)) u_completion (
        .clk            (clk),
        .rst            (rst_east),
        .port_rst       (core_rst_sync),
        .test_mode      (scan_mode),
        .drv_cpl_valid  (drv_cpl_valid),
        .drv_cpl_ready  (drv_cpl_ready),
        .drv_cpl_data   (drv_cpl_data),
        .entry_valid    (entry_valid),
        .entry_tag      (entry_tag),
        .entry_mask     (entry_mask),
        .entry_data     (entry_data),
        .cycle_count    (cycle_count),
        .est_next_valid (est_next_valid),
        .est_next_drive (est_next_drive),
        .est_valid      (est_valid),
        .est_select     (est_select),
        .est_drive      (est_drive),
        .est_latency    (est_latency),
        .reload_hold    (reload_hold),
        .cpl_drained    (cpl_drained),
        .rbus_valid     (rbus_east_valid),
        .rbus_data      (rbus_east_data),
        .rbus_credit    (rbus_east_credit),
        .mreq_valid     (east_mreq_valid),
        .mreq_write     (east_mreq_write),
        .mreq_addr      (east_mreq_addr),
        .mreq_wdata     (east_mreq_wdata),
        .mrsp_valid     (completion_mrsp_valid),
        .mrsp_rdata     (completion_mrsp_rdata)
    );

endmodule
