// Host completion output. Completions from the return bus and refusals from
// the ingress wait in separate FIFOs, and an arbiter that alternates when both
// hold words fills the output register. The arbiter decides from registered
// state alone, so hcpl_ready reaches only the output register's advance and
// the FIFO pops. A completion's tag and host count are released from flops at
// the edge after its transfer.
module fde_hcpl_out (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_rst,
    input  wire        test_mode,

    input  wire        rbus_valid,
    input  wire [61:0] rbus_data,
    output reg         rbus_credit,

    input  wire        ref_valid,
    input  wire [21:0] ref_data,
    output reg         ref_ready,

    output reg         hcpl_valid,
    input  wire        hcpl_ready,
    output wire [63:0] hcpl_data,

    output wire        tag_free_valid,
    output reg  [10:0] tag_free,
    output wire        release_valid,
    output reg  [3:0]  release_host
);

    localparam REFUSAL_DEPTH = 4;

    // Completion FIFO
    wire [991:0] completion_entry;
    reg  [3:0]  completion_write;
    reg  [3:0]  completion_read;
    reg  [4:0]  completion_count;
    reg         completion_any;

    // Refusal FIFO
    wire [22*REFUSAL_DEPTH-1:0] refusal_entry;
    reg  [1:0]  refusal_write;
    reg  [1:0]  refusal_read;
    reg  [2:0]  refusal_count;
    reg         refusal_any;

    // Output register
    reg  [63:0] out_data;
    reg         last_refusal;
    reg         release_pulse;
    wire        out_clk;

    // Arbiter, from registered state only
    wire choose_completion = completion_any & (~refusal_any | last_refusal);
    wire choose_refusal = refusal_any & (~completion_any | ~last_refusal);

    // Output advance and pops
    wire advance = ~hcpl_valid | hcpl_ready;
    wire completion_pop = advance & choose_completion;
    wire refusal_pop = advance & choose_refusal;
    wire out_load = advance & (completion_any | refusal_any);

    // Completion FIFO storage
    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : completion_slot
            wire        slot_clk;
            reg  [61:0] slot_data;

            fde_clock_gate u_gate (
                .clk         (clk),
                .enable      (rbus_valid & (completion_write == e)),
                .test_enable (test_mode),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_data <= rbus_data;
            end

            assign completion_entry[62*e +: 62] = slot_data;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            completion_write <= 4'd0;
            completion_read <= 4'd0;
            completion_count <= 5'd0;
            completion_any <= 1'b0;
            rbus_credit <= 1'b0;
        end else begin
            if (rbus_valid)
                completion_write <= completion_write + 4'd1;
            if (completion_pop)
                completion_read <= completion_read + 4'd1;

            if (rbus_valid & ~completion_pop) begin
                completion_count <= completion_count + 5'd1;
                completion_any <= 1'b1;
            end else if (completion_pop & ~rbus_valid) begin
                completion_count <= completion_count - 5'd1;
                completion_any <= completion_count != 5'd1;
            end

            rbus_credit <= completion_pop;
        end
    end

    // Refusal FIFO storage
    generate
        for (e = 0; e < REFUSAL_DEPTH; e = e + 1) begin : refusal_slot
            wire        slot_clk;
            reg  [21:0] slot_data;

            fde_clock_gate u_gate (
                .clk         (clk),
                .enable      (ref_valid & (refusal_write == e)),
                .test_enable (test_mode),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_data <= ref_data;
            end

            assign refusal_entry[22*e +: 22] = slot_data;
        end
    endgenerate

    // ref_ready covers the word being written now and the two that the
    // ingress may still send on the ready it has seen. Pops are left out
    // so that hcpl_ready stays off this path.
    wire [2:0] refusal_filled = refusal_count + {2'd0, ref_valid};

    always @(posedge clk) begin
        if (rst) begin
            refusal_write <= 2'd0;
            refusal_read <= 2'd0;
            refusal_count <= 3'd0;
            refusal_any <= 1'b0;
            ref_ready <= 1'b0;
        end else begin
            if (ref_valid)
                refusal_write <= refusal_write + 2'd1;
            if (refusal_pop)
                refusal_read <= refusal_read + 2'd1;

            if (ref_valid & ~refusal_pop) begin
                refusal_count <= refusal_count + 3'd1;
                refusal_any <= 1'b1;
            end else if (refusal_pop & ~ref_valid) begin
                refusal_count <= refusal_count - 3'd1;
                refusal_any <= refusal_count != 3'd1;
            end

            ref_ready <= refusal_filled <= REFUSAL_DEPTH - 2;
        end
    end

    // Output register
    wire [61:0] completion_head = completion_entry[62*completion_read +: 62];
    wire [21:0] refusal_head = refusal_entry[22*refusal_read +: 22];
    wire [63:0] completion_word = {completion_head[61:28], 2'd0, completion_head[27:0]};
    wire [63:0] refusal_word = {34'd0, refusal_head[21:20], 8'd0, refusal_head[19:0]};

    always @(posedge clk) begin
        if (rst) begin
            hcpl_valid <= 1'b0;
            last_refusal <= 1'b0;
        end else if (port_rst) begin
            hcpl_valid <= 1'b0;
        end else if (advance) begin
            hcpl_valid <= completion_any | refusal_any;
            if (completion_any | refusal_any)
                last_refusal <= choose_refusal;
        end
    end

    fde_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (test_mode),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= choose_completion ? completion_word : refusal_word;
    end

    assign hcpl_data = out_data;

    // Tag free and host release
    always @(posedge clk) begin
        if (rst)
            release_pulse <= 1'b0;
        else
            release_pulse <= hcpl_valid & hcpl_ready & (out_data[29:28] == 2'd0);
    end

    always @(posedge clk) begin
        tag_free <= out_data[41:31];
        release_host <= out_data[19:16];
    end

    assign tag_free_valid = release_pulse;
    assign release_valid = release_pulse;

endmodule
