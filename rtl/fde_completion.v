// Drive completion unit. A completion reads its in-flight entry from the
// banks, and at the fourth edge after acceptance its replica mask is read,
// tested and cleared in one stage, which gives the estimate event, the host
// completion when the mask empties, and a histogram event one edge later.
// Each accepted completion holds a return-bus credit from acceptance, so no
// stage behind the input register ever waits and the input needs no skid.
module fde_completion #(
    parameter TAG_DEPTH = 1024
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_rst,
    input  wire        test_mode,

    input  wire        drv_cpl_valid,
    output reg         drv_cpl_ready,
    input  wire [23:0] drv_cpl_data,

    input  wire        entry_valid,
    input  wire [10:0] entry_tag,
    input  wire [2:0]  entry_mask,
    input  wire [59:0] entry_data,
    input  wire [23:0] cycle_count,

    output wire        est_next_valid,
    output wire [4:0]  est_next_drive,
    output reg         est_valid,
    output reg  [23:0] est_select,
    output wire [4:0]  est_drive,
    output wire [23:0] est_latency,

    input  wire        reload_hold,
    output reg         cpl_drained,

    output reg         rbus_valid,
    output wire [61:0] rbus_data,
    input  wire        rbus_credit,

    input  wire        mreq_valid,
    input  wire        mreq_write,
    input  wire [11:0] mreq_addr,
    input  wire [31:0] mreq_wdata,
    output wire        mrsp_valid,
    output wire [31:0] mrsp_rdata
);

    // Input register
    reg        input_valid;
    reg        input_ready;
    reg [10:0] stage0_tag;
    reg [4:0]  stage0_drive;
    reg [7:0]  stage0_status;

    always @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
            input_ready <= 1'b0;
        end else begin
            input_valid <= drv_cpl_valid;
            input_ready <= drv_cpl_ready;
        end
        stage0_tag <= drv_cpl_data[10:0];
        stage0_drive <= drv_cpl_data[15:11];
        stage0_status <= drv_cpl_data[23:16];
    end

    wire stage0_valid = input_valid & input_ready;

    // Completion pipeline, east copy of tag, drive and status
    reg        stage1_valid;
    reg        stage2_valid;
    reg        stage3_valid;
    reg [10:0] stage1_tag;
    reg [10:0] stage2_tag;
    reg [10:0] stage3_tag;
    reg [4:0]  stage1_drive;
    reg [4:0]  stage2_drive;
    reg [4:0]  stage3_drive;
    reg [7:0]  stage1_status;
    reg [7:0]  stage2_status;
    reg [7:0]  stage3_status;

    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
        end else begin
            stage1_valid <= stage0_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
        end
        stage1_tag <= stage0_tag;
        stage2_tag <= stage1_tag;
        stage3_tag <= stage2_tag;
        stage1_drive <= stage0_drive;
        stage2_drive <= stage1_drive;
        stage3_drive <= stage2_drive;
        stage1_status <= stage0_status;
        stage2_status <= stage1_status;
        stage3_status <= stage2_status;
    end

    // A commit of the tag from the acceptance edge to the mask stage means
    // that the entry read and the mask read may see different commands, so
    // we drop the completion as stale.
    reg  stage1_stale;
    reg  stage2_stale;
    reg  stage3_stale;
    wire commit_stage0 = entry_valid & (entry_tag == stage0_tag);
    wire commit_stage1 = entry_valid & (entry_tag == stage1_tag);
    wire commit_stage2 = entry_valid & (entry_tag == stage2_tag);
    wire commit_stage3 = entry_valid & (entry_tag == stage3_tag);

    always @(posedge clk) begin
        stage1_stale <= commit_stage0;
        stage2_stale <= stage1_stale | commit_stage1;
        stage3_stale <= stage2_stale | commit_stage2;
    end

    // In-flight entries
    wire [59:0] entry;

    fde_inflight_store #(.TAG_DEPTH(TAG_DEPTH)) u_store (
        .clk          (clk),
        .rst          (rst),
        .test_mode    (test_mode),
        .write_valid  (entry_valid),
        .write_tag    (entry_tag),
        .write_data   (entry_data),
        .read_valid   (stage0_valid),
        .read_tag     (stage0_tag),
        .return_valid (stage2_valid),
        .return_bank  (stage2_tag[10:7]),
        .entry        (entry)
    );

    // Replica masks
    wire [2:0] stored_mask;
    wire       stored_error;
    wire [2:0] mask_after;
    wire       error_after;

    fde_replica_masks #(.TAG_DEPTH(TAG_DEPTH)) u_masks (
        .clk         (clk),
        .rst         (rst),
        .test_mode   (test_mode),
        .set_valid   (entry_valid),
        .set_tag     (entry_tag),
        .set_mask    (entry_mask),
        .read_tag    (stage1_tag),
        .read_mask   (stored_mask),
        .read_error  (stored_error),
        .write_valid (stage3_valid & ~stage3_stale),
        .write_tag   (stage3_tag),
        .write_mask  (mask_after),
        .write_error (error_after)
    );

    // The mask read misses the write-back of the completion just ahead, so
    // we take its result when the tags match.
    reg       stage3_forward;
    reg [2:0] last_mask;
    reg       last_error;

    always @(posedge clk) begin
        stage3_forward <= stage3_valid & ~stage3_stale & (stage2_tag == stage3_tag);
        last_mask <= mask_after;
        last_error <= error_after;
    end

    // Mask test and clear
    wire [3:0]  entry_host = entry[3:0];
    wire [15:0] entry_command = entry[19:4];
    wire        entry_write = entry[20];
    wire [14:0] entry_drives = entry[35:21];
    wire [23:0] entry_time = entry[59:36];

    wire [2:0] current_mask = stage3_forward ? last_mask : stored_mask;
    wire       current_error = stage3_forward ? last_error : stored_error;
    wire       stale = stage3_stale | commit_stage3;
    wire [2:0] drive_match;
    wire [2:0] hit;
    wire [2:0] clear;

    assign drive_match[0] = entry_drives[4:0] == stage3_drive;
    assign drive_match[1] = entry_drives[9:5] == stage3_drive;
    assign drive_match[2] = entry_drives[14:10] == stage3_drive;
    assign hit = current_mask & drive_match & {3{~stale}};
    assign clear[0] = hit[0];
    assign clear[1] = hit[1] & ~hit[0];
    assign clear[2] = hit[2] & ~hit[1] & ~hit[0];

    wire answered = |hit;
    wire last_answer = answered & (mask_after == 3'b0);

    assign mask_after = current_mask & ~clear;
    assign error_after = current_error | (answered & (|stage3_status));

    // Sklansky prefix adder with carry out. Synthesis maps + as a ripple, which
    // took most of the cycle here, so the carry tree is written out.
    function [24:0] prefix_add;
        input [23:0] a;
        input [23:0] b;
        input        carry_in;
        reg   [23:0] generate_bits;
        reg   [23:0] propagate_bits;
        integer level;
        integer i;
        begin
            generate_bits = a & b;
            propagate_bits = a ^ b;
            generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
            for (level = 0; level < 5; level = level + 1)
                for (i = 0; i < 24; i = i + 1)
                    if (((i >> level) % 2) == 1) begin
                        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[((i >> level) << level) - 1]);
                        propagate_bits[i] = propagate_bits[i] & propagate_bits[((i >> level) << level) - 1];
                    end
            prefix_add = {generate_bits[23], a ^ b ^ {generate_bits[22:0], carry_in}};
        end
    endfunction

    // Latency. cycle_count has moved on four edges since acceptance. We keep
    // registered copies of it less four and less six, so each sample is one
    // two-operand subtraction.
    reg [23:0] time_base;
    reg [23:0] time_base_late;

    always @(posedge clk) begin
        time_base <= cycle_count - 24'd3;
        time_base_late <= cycle_count - 24'd5;
    end

    wire [24:0] elapsed_full = prefix_add(time_base, ~entry_time, 1'b1);
    wire [24:0] elapsed_replica1_full = prefix_add(time_base, ~entry_time, 1'b0);
    wire [24:0] elapsed_replica2_full = prefix_add(time_base_late, ~entry_time, 1'b1);
    wire [23:0] elapsed = elapsed_full[23:0];
    wire [23:0] elapsed_replica1 = elapsed_replica1_full[23:0];
    wire [23:0] elapsed_replica2 = elapsed_replica2_full[23:0];
    wire [23:0] sample = (entry_write & clear[1]) ? elapsed_replica1
                       : (entry_write & clear[2]) ? elapsed_replica2
                       : elapsed;
    wire [21:0] host_latency = (|elapsed[23:22]) ? {22{1'b1}} : elapsed[21:0];

    // Estimate event and host completion
    reg        credit_release;
    reg        drop;
    reg [4:0]  event_drive;
    reg [23:0] event_latency;
    reg [61:0] host_word;
    wire       result_clk;

    always @(posedge clk) begin
        if (rst) begin
            est_valid <= 1'b0;
            rbus_valid <= 1'b0;
            credit_release <= 1'b0;
            drop <= 1'b0;
        end else begin
            est_valid <= stage3_valid & answered;
            rbus_valid <= stage3_valid & last_answer;
            credit_release <= stage3_valid & ~last_answer;
            drop <= stage3_valid & ~answered;
        end
    end

    // The event is also sent as a one-hot over the drives, one flop each, so
    // that every drive's update starts from a flop of its own.
    integer d;

    always @(posedge clk) begin
        for (d = 0; d < 24; d = d + 1) begin
            if (rst)
                est_select[d] <= 1'b0;
            else
                est_select[d] <= stage3_valid & answered & (stage3_drive == d[4:0]);
        end
    end

    fde_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (stage3_valid),
        .test_enable (test_mode),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        event_drive <= stage3_drive;
        event_latency <= sample;
        host_word <= {host_latency, stage3_tag, current_error, stage3_status, entry_host, entry_command};
    end

    assign est_next_valid = stage3_valid;
    assign est_next_drive = stage3_drive;
    assign est_drive = event_drive;
    assign est_latency = event_latency;
    assign rbus_data = host_word;

    // Dropped completions
    reg [31:0] dropped_count;

    always @(posedge clk) begin
        if (rst)
            dropped_count <= 32'd0;
        else if (drop)
            dropped_count <= dropped_count + 32'd1;
    end

    // Management decode
    wire own_dropped = mreq_addr == 12'h058;
    wire own_histogram = mreq_addr[11] & ~(mreq_addr[10] & mreq_addr[9]);
    wire histogram_request = mreq_valid & own_histogram & ~mreq_write;
    reg  direct_valid;
    reg  direct_dropped;

    always @(posedge clk) begin
        if (rst) begin
            direct_valid <= 1'b0;
            direct_dropped <= 1'b0;
        end else begin
            direct_valid <= mreq_valid & (own_dropped | (own_histogram & mreq_write));
            direct_dropped <= mreq_valid & own_dropped & ~mreq_write;
        end
    end

    // A histogram read waits for the clear, then takes ready low for one
    // cycle. The empty acceptance slot reaches the histogram event register
    // six edges later, where the read takes its place in the event order.
    reg        read_pending;
    reg [2:0]  read_countdown;
    reg [4:0]  read_drive;
    reg [5:0]  read_bin;
    wire       clear_busy;
    wire       read_start = read_pending & ~clear_busy;
    wire       read_insert = read_countdown == 3'd1;

    always @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            read_countdown <= 3'd0;
        end else begin
            if (histogram_request)
                read_pending <= 1'b1;
            else if (read_start)
                read_pending <= 1'b0;
            if (read_start)
                read_countdown <= 3'd6;
            else if (read_countdown != 3'd0)
                read_countdown <= read_countdown - 3'd1;
        end
        if (histogram_request) begin
            read_drive <= mreq_addr[10:6];
            read_bin <= mreq_addr[5:0];
        end
    end

    // Histogram event register
    wire [5:0] sample_bin;
    reg        histogram_valid;
    reg        histogram_read;
    reg [4:0]  histogram_drive;
    reg [5:0]  histogram_bin;

    fde_latency_bin u_bin (
        .latency (event_latency),
        .bin     (sample_bin)
    );

    always @(posedge clk) begin
        if (rst)
            histogram_valid <= 1'b0;
        else
            histogram_valid <= est_valid | read_insert;
        histogram_read <= read_insert;
        histogram_drive <= read_insert ? read_drive : event_drive;
        histogram_bin <= read_insert ? read_bin : sample_bin;
    end

    wire        histogram_result_valid;
    wire [31:0] histogram_result_data;

    fde_histogram u_histogram (
        .clk          (clk),
        .rst          (rst),
        .test_mode    (test_mode),
        .clear_busy   (clear_busy),
        .event_valid  (histogram_valid),
        .event_read   (histogram_read),
        .event_drive  (histogram_drive),
        .event_bin    (histogram_bin),
        .result_valid (histogram_result_valid),
        .result_data  (histogram_result_data)
    );

    assign mrsp_valid = direct_valid | histogram_result_valid;
    assign mrsp_rdata = ({32{direct_dropped}} & dropped_count) | histogram_result_data;

    // Return credits. Ready assumes an acceptance at every edge where it is
    // high, because drv_cpl_valid only enters its own flop.
    reg  [4:0] credit_free;
    wire [4:0] credit_next = credit_free - {4'b0, stage0_valid} + {4'b0, credit_release} + {4'b0, rbus_credit};
    wire       credit_ok = credit_next > {4'b0, drv_cpl_ready};
    wire       ready_next = credit_ok & ~clear_busy & ~reload_hold & ~read_start;

    always @(posedge clk) begin
        if (rst) begin
            credit_free <= 5'd16;
            drv_cpl_ready <= 1'b0;
            cpl_drained <= 1'b0;
        end else begin
            credit_free <= credit_next;
            drv_cpl_ready <= ~port_rst & ready_next;
            cpl_drained <= ~ready_next & ~drv_cpl_ready & ~stage0_valid & ~stage1_valid & ~stage2_valid;
        end
    end

endmodule
