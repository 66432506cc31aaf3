// Command ingress. A command waits in the input register (or the skid register
// behind the registered cmd_ready), reads the namespace map as it moves to the
// check stage, and one cycle later is either tagged and sent on the command bus
// or refused, so the command word is registered two edges after acceptance.
// A management access to the map first looks up every command still waiting in
// the input and skid registers, which keep their map words, so commands
// accepted before the access use the old entry even when the pipeline stalls.
module fde_ingress (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_rst,
    input  wire         test_mode,

    input  wire         cmd_valid,
    output reg          cmd_ready,
    input  wire [127:0] cmd_data,

    input  wire         tag_valid,
    input  wire [10:0]  tag_next,
    output wire         tag_take,

    output reg          ref_valid,
    output reg  [21:0]  ref_data,
    input  wire         ref_ready,

    input  wire         release_valid,
    input  wire [3:0]   release_host,

    output reg          cbus_valid,
    output wire [155:0] cbus_data,
    input  wire         cbus_credit,

    input  wire         mreq_valid,
    input  wire         mreq_write,
    input  wire [11:0]  mreq_addr,
    input  wire [31:0]  mreq_wdata,
    output reg          mrsp_valid,
    output reg  [31:0]  mrsp_rdata
);

    // Input register and skid
    reg          input_valid;
    reg  [127:0] input_data;
    reg          input_looked;
    reg          input_pending;
    reg  [16:0]  input_map;
    reg          input_ns_valid;
    reg          skid_valid;
    reg  [127:0] skid_data;
    reg          skid_looked;
    reg          skid_pending;
    reg  [16:0]  skid_map;
    reg          skid_ns_valid;
    wire         input_clk;
    wire         skid_clk;

    // Check stage
    reg          check_valid;
    reg  [127:0] check_data;
    reg          check_ns_valid;
    reg          check_from_hold;
    reg  [16:0]  map_hold;
    wire         check_clk;

    // Command bus register and credits
    reg  [155:0] cbus_word;
    reg  [3:0]   cbus_credits;
    wire         cbus_clk;

    // Namespace map
    reg  [63:0]  ns_valid;
    wire [20:0]  sram_read;
    reg          map_pending;
    reg          map_respond;
    reg          map_write;
    reg  [5:0]   map_addr;
    reg  [16:0]  map_wdata;
    reg          map_valid_bit;

    // Host state and counters
    reg  [10:0]  host_limit [0:15];
    reg  [10:0]  host_count [0:15];
    reg  [15:0]  host_up;
    reg  [15:0]  host_down;
    wire [175:0] host_outstanding;
    wire [15:0]  host_full;
    reg  [31:0]  refused_count;
    reg          refused_step;

    // Input stage control
    wire accept = cmd_valid & cmd_ready;
    wire check_advance;
    wire check_load = input_valid & (~check_valid | check_advance);
    wire input_free = ~input_valid | check_load;
    wire input_load = input_free & (skid_valid | accept);
    wire skid_load = accept & ~input_free;
    wire input_valid_next = input_free ? (skid_valid | accept) : 1'b1;
    wire skid_valid_next = ~input_free & (skid_valid | accept);

    // Map lookups and the management access share the memory. The input
    // register is looked up as soon as it holds a new command, the skid
    // register only while an access waits, and the access goes last.
    wire [5:0] input_ns = input_data[25:20];
    wire [5:0] skid_ns = skid_data[25:20];
    wire map_request = mreq_valid & (mreq_addr[11:6] == 6'd0);
    wire lookup_input = input_valid & ~input_looked;
    wire lookup_skid = map_pending & ~lookup_input & skid_valid & ~skid_looked;
    wire map_access = map_pending & ~lookup_input & ~(skid_valid & ~skid_looked);
    wire map_pending_next = map_pending ? ~map_access : map_request;
    wire sram_access = lookup_input | lookup_skid | map_access;

    wire input_looked_next = input_free ? (skid_valid & (skid_looked | lookup_skid)) : input_looked | lookup_input;

    always @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
            input_looked <= 1'b0;
            input_pending <= 1'b0;
            skid_valid <= 1'b0;
            skid_looked <= 1'b0;
            skid_pending <= 1'b0;
            cmd_ready <= 1'b0;
        end else begin
            input_valid <= input_valid_next;
            input_looked <= input_looked_next;
            input_pending <= input_free ? (skid_valid & lookup_skid) : lookup_input;

            skid_valid <= skid_valid_next;
            if (input_free | skid_load) begin
                skid_looked <= 1'b0;
                skid_pending <= 1'b0;
            end else begin
                skid_looked <= skid_looked | lookup_skid;
                skid_pending <= lookup_skid;
            end

            cmd_ready <= ~port_rst & ~skid_valid_next & ~(map_pending_next & input_valid_next & ~input_looked_next);
        end
    end

    // Map words of waiting commands. A word read for a command that did not
    // move on is on the memory output for one cycle only and is copied then.
    always @(posedge clk) begin
        if (input_free) begin
            if (skid_pending)
                input_map <= sram_read[16:0];
            else
                input_map <= skid_map;
            if (lookup_skid)
                input_ns_valid <= ns_valid[skid_ns];
            else
                input_ns_valid <= skid_ns_valid;
        end else begin
            if (input_pending)
                input_map <= sram_read[16:0];
            if (lookup_input)
                input_ns_valid <= ns_valid[input_ns];
        end

        if (skid_pending)
            skid_map <= sram_read[16:0];
        if (lookup_skid)
            skid_ns_valid <= ns_valid[skid_ns];
    end

    fde_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (input_load),
        .test_enable (test_mode),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        input_data <= skid_valid ? skid_data : cmd_data;
    end

    fde_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (test_mode),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= cmd_data;
    end

    // Map memory
    fde_sram_map u_map (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (sram_access),
        .write      (map_access & map_write),
        .addr       (lookup_input ? input_ns : (lookup_skid ? skid_ns : map_addr)),
        .write_data ({4'd0, map_wdata}),
        .read_data  (sram_read)
    );

    // Checks
    wire [16:0] map_word = check_from_hold ? map_hold : sram_read[16:0];
    wire [3:0]  check_host = check_data[19:16];
    wire        map_ok = check_ns_valid & (map_word[16:15] != 2'd0);
    wire        at_limit = host_full[check_host];
    wire        command_ok = map_ok & ~at_limit;
    wire        refuse = check_valid & ~command_ok & ref_ready;

    assign tag_take = check_valid & command_ok & tag_valid & (cbus_credits != 4'd0);
    assign check_advance = tag_take | refuse;

    // A stalled command copies its word before the memory output changes
    wire hold_load = sram_access & check_valid & ~check_advance & ~check_from_hold;

    always @(posedge clk) begin
        if (rst) begin
            check_valid <= 1'b0;
            check_from_hold <= 1'b0;
        end else begin
            if (check_load)
                check_valid <= 1'b1;
            else if (check_advance)
                check_valid <= 1'b0;

            if (check_load)
                check_from_hold <= ~lookup_input;
            else if (hold_load)
                check_from_hold <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (check_load) begin
            if (lookup_input)
                check_ns_valid <= ns_valid[input_ns];
            else
                check_ns_valid <= input_ns_valid;
        end

        if (check_load & input_pending)
            map_hold <= sram_read[16:0];
        else if (check_load)
            map_hold <= input_map;
        else if (hold_load)
            map_hold <= sram_read[16:0];
    end

    fde_clock_gate u_check_gate (
        .clk         (clk),
        .enable      (check_load),
        .test_enable (test_mode),
        .gated_clk   (check_clk)
    );

    always @(posedge check_clk) begin
        check_data <= input_data;
    end

    // Command bus
    always @(posedge clk) begin
        if (rst) begin
            cbus_valid <= 1'b0;
            cbus_credits <= 4'd8;
        end else begin
            cbus_valid <= tag_take;
            if (cbus_credit & ~tag_take)
                cbus_credits <= cbus_credits + 4'd1;
            else if (tag_take & ~cbus_credit)
                cbus_credits <= cbus_credits - 4'd1;
        end
    end

    fde_clock_gate u_cbus_gate (
        .clk         (clk),
        .enable      (tag_take),
        .test_enable (test_mode),
        .gated_clk   (cbus_clk)
    );

    always @(posedge cbus_clk) begin
        cbus_word <= {map_word, tag_next, check_data};
    end

    assign cbus_data = cbus_word;

    // Refusals
    always @(posedge clk) begin
        if (rst) begin
            ref_valid <= 1'b0;
            refused_step <= 1'b0;
            refused_count <= 32'd0;
        end else begin
            ref_valid <= refuse;
            refused_step <= refuse;
            if (refused_step)
                refused_count <= refused_count + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (refuse)
            ref_data <= {map_ok ? 2'd2 : 2'd1, check_data[19:0]};
    end

    // Host limits and outstanding counts
    wire limit_hit = mreq_addr[11:4] == 8'h04;
    wire outstanding_hit = mreq_addr[11:4] == 8'h06;
    wire refused_hit = mreq_addr == 12'h059;

    wire [15:0] host_take = {16{tag_take}} & (16'd1 << check_host);
    wire [15:0] host_release = {16{release_valid}} & (16'd1 << release_host);
    wire [15:0] limit_write = {16{mreq_valid & mreq_write & limit_hit}} & (16'd1 << mreq_addr[3:0]);

    // Takes and releases are registered and added to the count one cycle
    // later, so the late take decision only sets a flop. The check adds the
    // registered step to see the count of this cycle.
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : host
            wire [10:0] current = (host_up[g] & ~host_down[g]) ? host_count[g] + 11'd1
                                : (host_down[g] & ~host_up[g]) ? host_count[g] - 11'd1
                                : host_count[g];

            assign host_outstanding[11*g +: 11] = current;
            assign host_full[g] = current >= host_limit[g];
        end
    endgenerate

    integer h;
    always @(posedge clk) begin
        if (rst) begin
            host_up <= 16'd0;
            host_down <= 16'd0;
        end else begin
            host_up <= host_take;
            host_down <= host_release;
        end

        for (h = 0; h < 16; h = h + 1) begin
            if (rst) begin
                host_limit[h] <= 11'd96;
                host_count[h] <= 11'd0;
            end else begin
                if (limit_write[h])
                    host_limit[h] <= mreq_wdata[10:0];
                host_count[h] <= host_outstanding[11*h +: 11];
            end
        end
    end

    // Map access and valid bits
    always @(posedge clk) begin
        if (rst) begin
            map_pending <= 1'b0;
            map_respond <= 1'b0;
            ns_valid <= 64'd0;
        end else begin
            map_pending <= map_pending_next;
            map_respond <= map_access;
            if (map_access & map_write)
                ns_valid[map_addr] <= map_valid_bit;
        end
    end

    always @(posedge clk) begin
        if (map_request) begin
            map_write <= mreq_write;
            map_addr <= mreq_addr[5:0];
            map_wdata <= mreq_wdata[16:0];
            map_valid_bit <= mreq_wdata[31];
        end
    end

    // Register reads
    reg [31:0] register_word;

    always @(*) begin
        register_word = 32'd0;
        if (limit_hit)
            register_word = {21'd0, host_limit[mreq_addr[3:0]]};
        else if (outstanding_hit)
            register_word = {21'd0, host_outstanding[11*mreq_addr[3:0] +: 11]};
        else if (refused_hit)
            register_word = refused_count;
    end

    always @(posedge clk) begin
        if (rst) begin
            mrsp_valid <= 1'b0;
            mrsp_rdata <= 32'd0;
        end else begin
            mrsp_valid <= (mreq_valid & ~map_request) | map_respond;
            if (map_respond)
                mrsp_rdata <= {ns_valid[map_addr], 14'd0, sram_read[16:0]};
            else if (mreq_valid & ~map_request)
                mrsp_rdata <= register_word;
            else
                mrsp_rdata <= 32'd0;
        end
    end

endmodule
