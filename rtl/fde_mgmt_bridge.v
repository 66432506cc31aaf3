// Control port bridge between mgmt_clk and clk. The management side holds the
// address and data of a request and raises a request level, the core side runs
// the access on the request bus, holds the read data and raises an acknowledge
// level, and each level crosses through a synchronizer in a four-phase
// handshake. The holding registers have no reset and load only when their own
// side starts a transfer, so a reset of one side never changes a word that the
// other side is sampling.
module fde_mgmt_bridge (
    input  wire        mgmt_clk,
    input  wire        mgmt_rst,
    input  wire        clk,
    input  wire        rst,
    input  wire        core_rst_mgmt,

    input  wire        reg_req,
    output reg         reg_ack,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,

    output reg         mreq_valid,
    output reg         mreq_east_valid,
    output reg         mreq_write,
    output reg  [11:0] mreq_addr,
    output reg  [31:0] mreq_wdata,
    input  wire        west_mrsp_valid,
    input  wire [31:0] west_mrsp_rdata,
    input  wire        east_mrsp_valid,
    input  wire [31:0] east_mrsp_rdata
);

    // Management side
    reg         request_in;
    reg         request_level;
    reg         hold_write;
    reg  [11:0] hold_addr;
    reg  [31:0] hold_wdata;
    wire        ack_sync;

    // Core side
    wire        request_sync;
    reg         issue;
    reg         waiting;
    reg         ack_level;
    reg         withdrawn;
    reg  [31:0] response_hold;

    // A new request waits until the acknowledge of the previous one has
    // fallen on both sides, which also covers a core still answering a
    // request from before a management reset.
    wire mgmt_start = request_in & ~request_level & ~reg_ack & ~ack_sync;

    always @(posedge mgmt_clk) begin
        if (mgmt_rst) begin
            request_in <= 1'b0;
            request_level <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            request_in <= reg_req;

            if (mgmt_start)
                request_level <= 1'b1;
            else if (reg_ack & ~request_in)
                request_level <= 1'b0;

            // An answer seen while the core is in reset may have been cleared by it, so the
            // acknowledge waits and the held request is answered again after the reset.
            if (request_level & ack_sync & ~reg_ack & ~core_rst_mgmt) begin
                reg_ack <= 1'b1;
                reg_rdata <= response_hold;
            end else if (~request_level & ~ack_sync) begin
                reg_ack <= 1'b0;
            end
        end
    end

    always @(posedge mgmt_clk) begin
        if (mgmt_start) begin
            hold_write <= reg_write;
            hold_addr <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    fde_sync u_ack_sync (
        .clk (mgmt_clk),
        .rst (mgmt_rst),
        .d   (ack_level),
        .q   (ack_sync)
    );

    fde_sync u_request_sync (
        .clk (clk),
        .rst (rst),
        .d   (request_level),
        .q   (request_sync)
    );

    // Address decode
    wire west_owner = (mreq_addr < 12'h050)
                    | (mreq_addr == 12'h059)
                    | (mreq_addr[11:4] == 8'h06);
    wire east_owner = (mreq_addr == 12'h050)
                    | (mreq_addr == 12'h051)
                    | (mreq_addr == 12'h058)
                    | ((mreq_addr >= 12'h100) & (mreq_addr < 12'h198))
                    | ((mreq_addr >= 12'h800) & (mreq_addr < 12'he00));

    // The core starts on a high request level whenever it is idle, so a
    // request that was still up when the core left reset is carried out.
    wire core_start = request_sync & ~issue & ~waiting & ~ack_level;
    wire response = west_mrsp_valid | east_mrsp_valid;

    // The east answer comes through a station that holds its last word, so
    // each answer is qualified by its own valid.
    wire [31:0] response_word = ({32{west_mrsp_valid}} & west_mrsp_rdata)
                              | ({32{east_mrsp_valid}} & east_mrsp_rdata);
    wire finish = (issue & ~west_owner & ~east_owner) | (waiting & response);

    // A request withdrawn during the access (management reset) is finished
    // without an acknowledge, so a later request never takes it as its own.
    wire answer = finish & request_sync & ~withdrawn;

    always @(posedge clk) begin
        if (rst) begin
            issue <= 1'b0;
            waiting <= 1'b0;
            ack_level <= 1'b0;
            withdrawn <= 1'b0;
            mreq_valid <= 1'b0;
            mreq_east_valid <= 1'b0;
        end else begin
            issue <= core_start;
            mreq_valid <= issue & west_owner;
            mreq_east_valid <= issue & east_owner;

            if (issue & (west_owner | east_owner))
                waiting <= 1'b1;
            else if (response)
                waiting <= 1'b0;

            if (core_start)
                withdrawn <= 1'b0;
            else if ((issue | waiting) & ~request_sync)
                withdrawn <= 1'b1;

            if (answer)
                ack_level <= 1'b1;
            else if (~request_sync)
                ack_level <= 1'b0;
        end
    end

    // Request and response holding registers
    always @(posedge clk) begin
        if (core_start) begin
            mreq_write <= hold_write;
            mreq_addr <= hold_addr;
            mreq_wdata <= hold_wdata;
        end
        if (answer)
            response_hold <= mreq_write ? 32'd0 : response_word;
    end

endmodule
