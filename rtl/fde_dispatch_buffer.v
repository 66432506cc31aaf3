// Four-slot dispatch buffer: the port register and three slots behind it.
// A commit goes straight into the port register when that register is free
// or leaving and nothing waits behind it, so with ready high a word is shown
// from its commit edge. drv_dsp_ready only moves the port register and pops.
module fde_dispatch_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_rst,
    input  wire         test_mode,
    input  wire         commit,
    input  wire [149:0] commit_word,
    input  wire         commit_possible,
    output wire [2:0]   occupancy,
    output reg          drv_dsp_valid,
    input  wire         drv_dsp_ready,
    output wire [149:0] drv_dsp_data
);

    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [1:0]   count;
    wire [149:0] slot_data [0:2];
    reg  [149:0] port_data;
    wire [2:0]   slot_clk;
    wire         port_clk;

    wire slots_empty = (count == 2'd0);
    wire slots_full = (count == 2'd3);
    wire advance = !drv_dsp_valid | drv_dsp_ready;
    wire take_slot = advance & !slots_empty;
    wire direct = commit & advance & slots_empty;
    wire push = commit & !direct;

    assign occupancy = {1'b0, count} + {2'd0, drv_dsp_valid};

    wire [1:0] write_pointer_next = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
    wire [1:0] read_pointer_next = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 2'd0;
            drv_dsp_valid <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer_next;
            if (take_slot)
                read_pointer <= read_pointer_next;
            if (push & !take_slot)
                count <= count + 2'd1;
            else if (take_slot & !push)
                count <= count - 2'd1;
            if (port_rst)
                drv_dsp_valid <= 1'b0;
            else if (advance)
                drv_dsp_valid <= !slots_empty | commit;
        end
    end

    // Waiting slots
    // The slot under the write pointer is loaded whenever a commit could
    // land in it. It is free until the pointer moves, so the enable needs
    // neither the commit nor the ready.
    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : g_slot
            fde_clock_gate u_gate (
                .clk         (clk),
                .enable      (commit_possible & drv_dsp_valid & !slots_full & (write_pointer == i)),
                .test_enable (test_mode),
                .gated_clk   (slot_clk[i])
            );

            reg [149:0] data;

            always @(posedge slot_clk[i]) begin
                data <= commit_word;
            end

            assign slot_data[i] = data;
        end
    endgenerate

    // Port register
    fde_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (advance & (commit_possible | !slots_empty)),
        .test_enable (test_mode),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        if (slots_empty)
            port_data <= commit_word;
        else
            port_data <= slot_data[read_pointer];
    end

    assign drv_dsp_data = port_data;

endmodule
