// Transport-to-DMA feedthrough: one register slice with a skid register.
// ft_out_ready reaches only the output register's advance and the skid pop,
// so ft_in_ready can be a flop without losing or repeating a word.
module fde_feedthrough (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_rst,
    input  wire         test_mode,
    input  wire         ft_in_valid,
    output reg          ft_in_ready,
    input  wire [255:0] ft_in_data,
    output reg          ft_out_valid,
    input  wire         ft_out_ready,
    output wire [255:0] ft_out_data
);

    reg          skid_valid;
    reg  [255:0] skid_data;
    reg  [255:0] out_data;
    wire         out_clk;
    wire         skid_clk;

    wire accept = ft_in_valid & ft_in_ready;
    wire advance = ~ft_out_valid | ft_out_ready;
    wire out_load = advance & (skid_valid | accept);
    wire skid_load = accept & ~advance;

    // Control
    always @(posedge clk) begin
        if (rst) begin
            ft_out_valid <= 1'b0;
            skid_valid <= 1'b0;
            ft_in_ready <= 1'b0;
        end else begin
            if (port_rst)
                ft_out_valid <= 1'b0;
            else if (advance)
                ft_out_valid <= skid_valid | accept;
            if (advance)
                skid_valid <= 1'b0;
            else if (accept)
                skid_valid <= 1'b1;
            ft_in_ready <= ~port_rst & (advance | ~(skid_valid | accept));
        end
    end

    // Output register
    fde_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (test_mode),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= skid_valid ? skid_data : ft_in_data;
    end

    // Skid register
    fde_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (test_mode),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= ft_in_data;
    end

    assign ft_out_data = out_data;

endmodule
