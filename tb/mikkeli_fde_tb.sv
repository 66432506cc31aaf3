// Self-checking top-level testbench of mikkeli_fde
`timescale 1ns/1ps

module mikkeli_fde_tb;

    import fde_model_pkg::*;

    // Clocks and resets
    real  period_ns = 1.176;
    real  mgmt_period_ns = 10.0;
    logic clk = 1'b0;
    logic mgmt_clk = 1'b0;
    logic rst_n = 1'b0;
    logic mgmt_rst_n = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.176;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // The management clock starts at an odd phase to the core clock
    initial begin
        #3.3;
        forever #(mgmt_period_ns / 2.0) mgmt_clk = ~mgmt_clk;
    end

    // Ports
    logic         cmd_valid = 1'b0;
    wire          cmd_ready;
    logic [127:0] cmd_data = '0;
    wire          hcpl_valid;
    logic         hcpl_ready = 1'b0;
    wire  [63:0]  hcpl_data;
    wire          drv_dsp_valid;
    logic         drv_dsp_ready = 1'b0;
    wire  [149:0] drv_dsp_data;
    logic         drv_cpl_valid = 1'b0;
    wire          drv_cpl_ready;
    logic [23:0]  drv_cpl_data = '0;
    logic [23:0]  drv_crd_return = '0;
    logic [95:0]  drv_cong_level = '0;
    logic         ft_in_valid = 1'b0;
    wire          ft_in_ready;
    logic [255:0] ft_in_data = '0;
    wire          ft_out_valid;
    logic         ft_out_ready = 1'b0;
    wire  [255:0] ft_out_data;
    logic         reg_req = 1'b0;
    wire          reg_ack;
    logic         reg_write = 1'b0;
    logic [11:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    wire  [31:0]  reg_rdata;
    wire  [16:0]  scan_out;

    mikkeli_fde dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .mgmt_clk       (mgmt_clk),
        .mgmt_rst_n     (mgmt_rst_n),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_data       (cmd_data),
        .hcpl_valid     (hcpl_valid),
        .hcpl_ready     (hcpl_ready),
        .hcpl_data      (hcpl_data),
        .drv_dsp_valid  (drv_dsp_valid),
        .drv_dsp_ready  (drv_dsp_ready),
        .drv_dsp_data   (drv_dsp_data),
        .drv_cpl_valid  (drv_cpl_valid),
        .drv_cpl_ready  (drv_cpl_ready),
        .drv_cpl_data   (drv_cpl_data),
        .drv_crd_return (drv_crd_return),
        .drv_cong_level (drv_cong_level),
        .ft_in_valid    (ft_in_valid),
        .ft_in_ready    (ft_in_ready),
        .ft_in_data     (ft_in_data),
        .ft_out_valid   (ft_out_valid),
        .ft_out_ready   (ft_out_ready),
        .ft_out_data    (ft_out_data),
        .reg_req        (reg_req),
        .reg_ack        (reg_ack),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (17'b0),
        .scan_out       (scan_out)
    );

    // Edge count: edge N is the Nth rising edge of clk
    longint now_edge = 0;

    always @(posedge clk)
        now_edge <= now_edge + 1;

    // Failure reporting
    int    fail_count = 0;
    int    max_fail = 25;
    bit    verbose = 0;
    string test_name = "workload";
    int    seed = 1;

    function automatic void fail(string message);
        $display("BENCH FAIL [%s] t=%0t edge %0d: %s", test_name, $realtime, now_edge, message);
        fail_count++;
        if (fail_count >= max_fail) begin
            $display("BENCH FAIL too many failures, stopping");
            $finish;
        end
    endfunction

    function automatic int rand_range(int low, int high);
        if (high <= low)
            return low;
        return low + int'($urandom % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return int'($urandom % 100) < percent;
    endfunction

    // ------------------------------------------------------------------
    // Traffic knobs
    // ------------------------------------------------------------------
    bit           gen_on = 0;
    int           gen_rate = 100;
    int           gen_write_pct = 30;
    int           gen_ns[$];
    int           gen_host_mask = 16'hffff;
    logic [127:0] script_commands[$];
    int           cid_next = 1;

    int           hcpl_ready_pct = 100;
    int           dsp_ready_pct = 100;
    int           ft_ready_pct = 100;
    bit           hcpl_ready_force_low = 0;
    bit           ft_on = 0;
    int           ft_rate = 100;

    int           lat_min[NUM_DRIVES];
    int           lat_max[NUM_DRIVES];
    bit           hold_drive[NUM_DRIVES];
    bit           hold_host[NUM_HOSTS];
    bit           cpl_on = 1;
    bit           credit_early = 0;
    int           credit_delay = 2;
    int           status_error_pct = 0;
    int           live_bad_pct = 0;
    int           extra_returns[NUM_DRIVES];
    logic [95:0]  cong_level = '0;
    int           wrap_ns = -1;
    int           wrap_answers = 0;
    int           wrap_tag = -1;

    // ------------------------------------------------------------------
    // Model state
    // ------------------------------------------------------------------
    typedef struct {
        longint cur;
        longint old;
        bit     open;
        longint start;
        longint finish;
    } reg_window_t;

    fde_drive_model drive_model[NUM_DRIVES];
    fde_command     dispatch_queue[$];
    fde_command     refusal_pending[$];
    fde_command     tag_owner[TAG_DEPTH];
    fde_command     done_records[$];
    fde_command     last_owner[TAG_DEPTH];
    int             inflight_count = 0;
    int             host_nonref[NUM_HOSTS];
    int             host_released[NUM_HOSTS];
    longint         drive_commits[NUM_DRIVES];
    longint         credit_base[NUM_DRIVES];
    // Arrays of queues are sized to a power of two to avoid a Verilator indexing fault
    longint         return_edges[32][$];
    int unsigned    dropped_count = 0;
    int unsigned    refused_count = 0;
    reg_window_t    map_reg[NUM_NAMESPACES];
    reg_window_t    limit_reg[NUM_HOSTS];
    reg_window_t    out_weight_reg;
    reg_window_t    cong_weight_reg;
    logic [95:0]    cong_ring[16];

    // Latest drive that a read of each namespace went to, and its commit edge
    int           last_read_drive[NUM_NAMESPACES];
    longint       last_read_commit[NUM_NAMESPACES];

    // Port state
    bit           core_in_reset = 1;
    bit           power_up = 1;
    int           edges_since_fall = 0;
    longint       core_rise_edge = 0;
    bit           cmd_ready_seen = 0;
    bit           ft_ready_seen = 0;
    bit           cpl_ready_seen = 0;
    bit           cpl_ready_blocked = 0;
    bit           credits_counting = 0;
    bit           dsp_clean = 1;
    bit           dsp_prev_valid = 0;
    bit           dsp_prev_taken = 0;
    logic [149:0] dsp_prev_word;
    bit           hcpl_prev_valid = 0;
    bit           hcpl_prev_taken = 0;
    logic [63:0]  hcpl_prev_word;
    bit           ft_prev_valid = 0;
    bit           ft_prev_taken = 0;
    logic [255:0] ft_prev_word;
    longint       dsp_ready_low_edge = 0;
    longint       access_edge = -100;

    // Drive side
    typedef struct {
        fde_command record;
        int         replica;
        int         tag;
        int         drive;
        longint     due;
        int         status;
        bit         force_send;
    } drive_job_t;

    drive_job_t   jobs[$];
    longint       credit_due[32][$];
    bit           cpl_job_valid = 0;
    drive_job_t   cpl_job;
    bit           cpl_is_bad = 0;
    logic [23:0]  bad_completions[$];
    int           bad_sent = 0;

    // Feedthrough scoreboard
    logic [255:0] ft_expect[$];
    longint       ft_expect_edge[$];
    bit           ft_expect_timed[$];
    int           ft_sequence = 0;
    int           ft_latency_max = -1;
    int           ft_latency_min = 1000;
    longint       ft_words_out = 0;

    // Figures
    int           dispatch_latency_max = -1;
    int           dispatch_latency_count = 0;
    int           estimate_latency_max = -1;
    longint       window_start = -1;
    longint       window_end = -1;
    longint       window_dispatches = 0;
    longint       window_completions = 0;
    longint       total_dispatches = 0;
    longint       total_completions = 0;
    longint       cpl_ready_low_cycles = 0;

    // Control port
    bit           access_open = 0;
    longint       ack_rise_edge = 0;
    realtime      ack_rise_time = 0;
    int           mgmt_edges_since_fall = 0;
    bit           mgmt_in_reset = 1;

    // ------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------
    function automatic void window_set(inout reg_window_t w, input longint value);
        w.cur = value;
        w.old = value;
        w.open = 0;
        w.start = -100;
        w.finish = -100;
    endfunction

    // Both values are possible for an edge inside a write's window
    function automatic void window_values(reg_window_t w, longint at_edge, output longint a, output longint b);
        if (at_edge < w.start) begin
            a = w.old;
            b = w.old;
        end else if (w.open || at_edge <= w.finish + 1) begin
            a = w.old;
            b = w.cur;
        end else begin
            a = w.cur;
            b = w.cur;
        end
    endfunction

    function automatic bit window_busy(reg_window_t w, longint at_edge);
        return w.open || at_edge <= w.finish + 1;
    endfunction

    function automatic void write_begin(logic [11:0] addr, logic [31:0] data, longint at_edge);
        reg_window_t w;
        longint value;
        int index;
        if (addr < 12'h040) begin
            index = addr;
            value = data;
            map_reg[index].old = map_reg[index].cur;
            map_reg[index].cur = value;
            map_reg[index].open = 1;
            map_reg[index].start = at_edge;
        end else if (addr < 12'h050) begin
            index = addr - 12'h040;
            value = data[10:0];
            limit_reg[index].old = limit_reg[index].cur;
            limit_reg[index].cur = value;
            limit_reg[index].open = 1;
            limit_reg[index].start = at_edge;
        end else if (addr == ADDR_OUT_WEIGHT) begin
            out_weight_reg.old = out_weight_reg.cur;
            out_weight_reg.cur = data[7:0];
            out_weight_reg.open = 1;
            out_weight_reg.start = at_edge;
            cpl_ready_blocked = 1;
        end else if (addr == ADDR_CONG_WEIGHT) begin
            cong_weight_reg.old = cong_weight_reg.cur;
            cong_weight_reg.cur = data[7:0];
            cong_weight_reg.open = 1;
            cong_weight_reg.start = at_edge;
            cpl_ready_blocked = 1;
        end
    endfunction

    function automatic void write_end(logic [11:0] addr, longint at_edge);
        if (addr < 12'h040) begin
            map_reg[addr].open = 0;
            map_reg[addr].finish = at_edge;
        end else if (addr < 12'h050) begin
            limit_reg[addr - 12'h040].open = 0;
            limit_reg[addr - 12'h040].finish = at_edge;
        end else if (addr == ADDR_OUT_WEIGHT) begin
            out_weight_reg.open = 0;
            out_weight_reg.finish = at_edge;
            if (verbose)
                $display("OUT_WEIGHT %0d -> %0d in edges %0d..%0d", out_weight_reg.old, out_weight_reg.cur,
                         out_weight_reg.start, at_edge);
        end else if (addr == ADDR_CONG_WEIGHT) begin
            cong_weight_reg.open = 0;
            cong_weight_reg.finish = at_edge;
        end
    endfunction

    function automatic longint credit_through(int d, longint at_edge);
        int n;
        n = return_edges[d].size();
        while (n > 0 && return_edges[d][n - 1] > at_edge)
            n--;
        return credit_base[d] + n - drive_commits[d];
    endfunction

    function automatic longint outstanding_of(int d);
        return drive_commits[d] - drive_model[d].event_edge.size();
    endfunction

    function automatic int cong_of(logic [95:0] level, int d);
        return int'((level >> (4 * d)) & 96'hf);
    endfunction

    // Reset of the core model when rst_n falls
    function automatic void model_core_reset();
        for (int d = 0; d < NUM_DRIVES; d++) begin
            drive_model[d].reset();
            drive_commits[d] = 0;
            credit_base[d] = START_CREDITS;
            return_edges[d].delete();
            credit_due[d].delete();
            extra_returns[d] = 0;
        end
        foreach (dispatch_queue[i])
            dispatch_queue[i].lost = 1;
        foreach (refusal_pending[i])
            refusal_pending[i].lost = 1;
        for (int t = 0; t < TAG_DEPTH; t++) begin
            if (tag_owner[t] != null)
                tag_owner[t].lost = 1;
            tag_owner[t] = null;
            last_owner[t] = null;
        end
        dispatch_queue.delete();
        refusal_pending.delete();
        done_records.delete();
        inflight_count = 0;
        for (int h = 0; h < NUM_HOSTS; h++) begin
            host_nonref[h] = 0;
            host_released[h] = 0;
            if (limit_reg[h].open)
                limit_reg[h].old = HOST_LIMIT_RESET;
            else
                window_set(limit_reg[h], HOST_LIMIT_RESET);
        end
        for (int n = 0; n < NUM_NAMESPACES; n++) begin
            if (map_reg[n].open)
                map_reg[n].old = map_reg[n].old & 32'h7fff_ffff;
            else
                window_set(map_reg[n], map_reg[n].cur & 32'h7fff_ffff);
        end
        if (out_weight_reg.open)
            out_weight_reg.old = OUT_WEIGHT_RESET;
        else
            window_set(out_weight_reg, OUT_WEIGHT_RESET);
        if (cong_weight_reg.open)
            cong_weight_reg.old = CONG_WEIGHT_RESET;
        else
            window_set(cong_weight_reg, CONG_WEIGHT_RESET);
        dropped_count = 0;
        refused_count = 0;
        jobs.delete();
        bad_completions.delete();
        cpl_job_valid = 0;
        cpl_is_bad = 0;
        drv_cpl_valid = 0;
        drv_crd_return = '0;
        ft_expect.delete();
        ft_expect_edge.delete();
        ft_expect_timed.delete();
        dsp_clean = 1;
        dsp_prev_valid = 0;
        hcpl_prev_valid = 0;
        ft_prev_valid = 0;
        credits_counting = 0;
        cpl_ready_blocked = 0;
    endfunction

    // ------------------------------------------------------------------
    // Command outcome prediction
    // ------------------------------------------------------------------
    // Returns the kind, or -1 when the ports leave it open; the generator
    // offers only commands whose outcome is certain.
    function automatic int predict_kind(int host, int ns, longint at_edge, output logic [31:0] cand_a,
                                        output logic [31:0] cand_b);
        longint a;
        longint b;
        longint limit_a;
        longint limit_b;
        longint count_high;
        longint count_low;
        int possible;
        window_values(map_reg[ns], at_edge, a, b);
        cand_a = a;
        cand_b = b;
        if (map_usable(cand_a) != map_usable(cand_b))
            return -1;
        if (!map_usable(cand_a))
            return KIND_UNMAPPED;
        window_values(limit_reg[host], at_edge, limit_a, limit_b);
        count_high = host_nonref[host] - host_released[host];
        if (count_high < limit_a && count_high < limit_b)
            return KIND_DONE;
        possible = 0;
        if (!hold_host[host])
            possible = int'(count_high);
        else
            for (int t = 0; t < TAG_DEPTH; t++)
                if (tag_owner[t] != null && tag_owner[t].host == host && tag_owner[t].owed_host)
                    possible++;
        count_low = count_high - possible;
        if (count_low >= limit_a && count_low >= limit_b)
            return KIND_LIMIT;
        return -1;
    endfunction

    // ------------------------------------------------------------------
    // Read selection check
    // ------------------------------------------------------------------
    function automatic bit selection_ok(logic [31:0] entry, int replica, longint commit, output string why);
        longint low[3];
        longint high[3];
        bit     maybe_credit[3];
        bit     sure_credit[3];
        bit     known[3];
        int     count;
        longint ow_a;
        longint ow_b;
        longint cw_a;
        longint cw_b;
        longint ow_low;
        longint ow_high;
        longint cw_low;
        longint cw_high;
        count = map_count(entry);
        window_values(out_weight_reg, commit, ow_a, ow_b);
        window_values(cong_weight_reg, commit, cw_a, cw_b);
        ow_low = (ow_a < ow_b) ? ow_a : ow_b;
        ow_high = (ow_a < ow_b) ? ow_b : ow_a;
        cw_low = (cw_a < cw_b) ? cw_a : cw_b;
        cw_high = (cw_a < cw_b) ? cw_b : cw_a;
        why = $sformatf(" out weight %0d..%0d cong weight %0d..%0d", ow_low, ow_high, cw_low, cw_high);
        for (int r = 0; r < 3; r++) begin
            low[r] = 0;
            high[r] = 0;
            maybe_credit[r] = 0;
            sure_credit[r] = 0;
            known[r] = 0;
        end
        for (int r = 0; r < count; r++) begin
            int d;
            int sure_events;
            int maybe_events;
            longint term_low;
            longint term_high;
            longint out_low;
            longint out_high;
            longint credit_high;
            longint credit_low;
            int cong;
            d = map_drive(entry, r);
            credit_high = credit_through(d, commit - 1);
            credit_low = credit_through(d, commit - 1 - ESTIMATE_BOUND);
            maybe_credit[r] = credit_high >= 1;
            sure_credit[r] = credit_low >= 1;
            known[r] = !drive_model[d].tainted;
            sure_events = drive_model[d].events_through(commit - ESTIMATE_BOUND);
            maybe_events = drive_model[d].events_through(commit - 1);
            term_low = drive_model[d].term_after(sure_events);
            term_high = term_low;
            for (int n = sure_events + 1; n <= maybe_events; n++) begin
                longint term;
                term = drive_model[d].term_after(n);
                if (term < term_low)
                    term_low = term;
                if (term > term_high)
                    term_high = term;
            end
            out_high = drive_commits[d] - sure_events;
            out_low = drive_commits[d] - maybe_events;
            cong = cong_of(cong_ring[(commit - CONG_DELAY) & 15], d);
            low[r] = term_low + ow_low * out_low + cw_low * cong;
            high[r] = term_high + ow_high * out_high + cw_high * cong;
            why = {why, $sformatf(" r%0d:drive %0d score %0d..%0d outstanding %0d..%0d cong %0d credit %0d..%0d", r, d,
                                  low[r], high[r], out_low, out_high, cong, credit_low, credit_high)};
        end
        return read_choice_allowed(replica, count, low, high, maybe_credit, sure_credit, known);
    endfunction

    // ------------------------------------------------------------------
    // Port monitors and scoreboard
    // ------------------------------------------------------------------
    task automatic dispatch_seen(logic [149:0] word, longint at_edge);
        fde_command record;
        int tag;
        int drive;
        int replica;
        int host;
        bit clean;
        string why;
        tag = int'(word[138:128]);
        drive = int'(word[143:139]);
        replica = int'(word[145:144]);
        host = int'(word[149:146]);
        clean = dsp_clean;
        if (dispatch_queue.size() == 0) begin
            fail($sformatf("dispatch with no command waiting: tag %0d drive %0d", tag, drive));
            return;
        end
        record = dispatch_queue[0];
        if (word[127:0] !== record.descriptor) begin
            fail($sformatf("dispatch descriptor %h, expected %s (%h)", word[127:0], record.describe(),
                           record.descriptor));
            return;
        end
        if (host != record.host)
            fail($sformatf("dispatch host field %0d for %s", host, record.describe()));
        if (record.dispatched == 0) begin
            if (tag >= TAG_DEPTH) begin
                fail($sformatf("dispatch tag %0d out of range", tag));
                return;
            end
            if (tag_owner[tag] != null) begin
                fail($sformatf("tag %0d given to %s while %s still holds it", tag, record.describe(),
                               tag_owner[tag].describe()));
                return;
            end
            if (!record.resolved) begin
                for (int c = 0; c < record.candidates && !record.resolved; c++) begin
                    logic [31:0] entry;
                    entry = record.candidate[c];
                    if (record.write) begin
                        if (replica == 0 && map_drive(entry, 0) == drive)
                            record.resolve(entry);
                    end else if (replica < map_count(entry) && map_drive(entry, replica) == drive) begin
                        if (!clean || selection_ok(entry, replica, at_edge - 1, why))
                            record.resolve(entry);
                    end
                end
                if (!record.resolved) begin
                    fail($sformatf("dispatch of %s to drive %0d replica %0d matches no map entry", record.describe(),
                                   drive, replica));
                    record.resolve(record.candidate[0]);
                end
            end
            record.tag = tag;
            tag_owner[tag] = record;
            inflight_count++;
            record.first_dispatch_edge = at_edge;
            record.commit_known = clean;
            record.commit_high = at_edge - 1;
            record.commit_low = clean ? at_edge - 1 : record.accept_edge + 1;
            if (record.write) begin
                if (replica != 0)
                    fail($sformatf("write %s starts with replica %0d", record.describe(), replica));
                record.mask = 3'((1 << record.count) - 1);
            end else begin
                if (replica >= record.count || record.drives[replica] != drive) begin
                    fail($sformatf("read %s sent to drive %0d replica %0d, not a replica", record.describe(), drive,
                                   replica));
                end else if (clean && !selection_ok(record.entry, replica, at_edge - 1, why)) begin
                    fail($sformatf("read %s committed at edge %0d to replica %0d, model:%s", record.describe(),
                                   at_edge - 1, replica, why));
                end
                record.read_replica = replica;
                record.mask = 3'(1 << replica);
                last_read_drive[record.ns] = drive;
                last_read_commit[record.ns] = clean ? at_edge - 1 : -1;
            end
        end else begin
            if (tag != record.tag || replica != record.dispatched || drive != record.drives[replica])
                fail($sformatf("write %s replica %0d shown as tag %0d replica %0d drive %0d", record.describe(),
                               record.dispatched, tag, replica, drive));
            if (clean && at_edge != record.first_dispatch_edge + record.dispatched)
                fail($sformatf("write %s replica %0d committed at edge %0d, not consecutive with edge %0d",
                               record.describe(), record.dispatched, at_edge - 1, record.first_dispatch_edge - 1));
        end
        if (credit_through(drive, at_edge - 2) < 1)
            fail($sformatf("dispatch to drive %0d without a credit (%s): base %0d returns %0d commits %0d due %0d", drive, record.describe(), credit_base[drive], return_edges[drive].size(), drive_commits[drive], credit_due[drive].size()));
        drive_commits[drive]++;
        record.dispatched++;
        if (!record.write || record.dispatched >= record.count)
            void'(dispatch_queue.pop_front());
    endtask

    task automatic dispatch_taken(logic [149:0] word, longint at_edge);
        fde_command record;
        drive_job_t job;
        int tag;
        int drive;
        int replica;
        tag = int'(word[138:128]);
        drive = int'(word[143:139]);
        replica = int'(word[145:144]);
        total_dispatches++;
        if (at_edge >= window_start && at_edge < window_end)
            window_dispatches++;
        record = (tag < TAG_DEPTH) ? tag_owner[tag] : null;
        if (record == null)
            return;
        if (record.timed && replica == 0 || record.timed && !record.write) begin
            int latency;
            latency = int'(at_edge - record.accept_edge);
            record.timed = 0;
            // A register access in the window takes cycles from the command path
            if (dsp_ready_low_edge < record.accept_edge && access_edge < record.accept_edge - 4) begin
                dispatch_latency_count++;
                if (latency > dispatch_latency_max)
                    dispatch_latency_max = latency;
                if (latency > DISPATCH_BOUND)
                    fail($sformatf("dispatch latency %0d edges for %s", latency, record.describe()));
                bounds_note_dispatch(latency, record.accept_edge);
            end
        end

        // Answered before its commit, so only the credit is still owed
        if (tag == wrap_tag && replica == 2) begin
            wrap_tag = -1;
            credit_due[drive].push_back(at_edge + credit_delay);
            return;
        end

        job.record = record;
        job.replica = replica;
        job.tag = tag;
        job.drive = drive;
        job.due = at_edge + rand_range(lat_min[drive], lat_max[drive]);
        job.status = chance(status_error_pct) ? rand_range(1, 255) : 0;
        job.force_send = 0;
        jobs.push_back(job);
        if (credit_early)
            credit_due[drive].push_back(at_edge + credit_delay);
    endtask

    task automatic completion_accepted(logic [23:0] word, longint at_edge);
        fde_command record;
        int tag;
        int drive;
        int status;
        int replica;
        tag = int'(word[10:0]);
        drive = int'(word[15:11]);
        status = int'(word[23:16]);
        total_completions++;
        if (at_edge >= window_start && at_edge < window_end)
            window_completions++;
        record = (tag < TAG_DEPTH) ? tag_owner[tag] : null;
        replica = -1;
        if (record != null)
            for (int r = 0; r < 3 && replica < 0; r++)
                if (record.mask[r] && record.drives[r] == drive)
                    replica = r;
        if (replica < 0) begin
            dropped_count++;
            return;
        end
        if (drive >= NUM_DRIVES)
            return;
        record.mask[replica] = 1'b0;
        record.answers++;
        if (record.mask != 0 && status != 0)
            record.replica_error = 1;
        record.last_status = status;
        record.last_accept = at_edge;
        if (record.commit_known)
            drive_model[drive].sample(at_edge, latency_sample(at_edge, record.commit_low, replica, record.write));
        else
            drive_model[drive].unknown_sample(at_edge);
        if (record.mask == 0)
            record.owed_host = 1;
    endtask

    task automatic host_completion_taken(logic [63:0] word, longint at_edge);
        int kind;
        int cid;
        int host;
        kind = int'(word[29:28]);
        cid = int'(word[15:0]);
        host = int'(word[19:16]);
        if (kind == KIND_DONE) begin
            fde_command record;
            int tag;
            longint latency_low;
            longint latency_high;
            longint latency;
            logic [63:0] expected;
            tag = int'(word[41:31]);
            record = (tag < TAG_DEPTH) ? tag_owner[tag] : null;
            if (record == null) begin
                fail($sformatf("host completion %h for tag %0d, which is not in flight", word, tag));
                return;
            end
            if (!record.owed_host) begin
                fail($sformatf("host completion %h for %s before its last answer (mask %b)", word,
                               record.describe(), record.mask));
                return;
            end
            latency_low = record.last_accept - record.commit_high;
            latency_high = record.last_accept - record.commit_low;
            latency = word[63:42];
            expected = host_word(record.cid, record.host, record.last_status, KIND_DONE, record.replica_error, tag,
                                 latency_low);
            if (word[41:0] !== expected[41:0])
                fail($sformatf("host completion %h, expected %h for %s", word, expected, record.describe()));
            if (latency < latency_field(latency_low) || latency > latency_field(latency_high))
                fail($sformatf("host completion latency %0d for %s, expected %0d..%0d", latency,
                               record.describe(), latency_field(latency_low), latency_field(latency_high)));
            record.owed_host = 0;
            record.done = 1;
            tag_owner[tag] = null;
            inflight_count--;
            host_released[record.host]++;
            done_records.push_back(record);
            last_owner[tag] = record;
            if (done_records.size() > 64)
                void'(done_records.pop_front());
        end else if (kind == KIND_UNMAPPED || kind == KIND_LIMIT) begin
            int found;
            found = -1;
            foreach (refusal_pending[i])
                if (found < 0 && refusal_pending[i].cid == cid && refusal_pending[i].host == host)
                    found = i;
            if (found < 0) begin
                fail($sformatf("refusal %h matches no refused command", word));
                return;
            end
            if (word !== host_word(cid, host, 0, refusal_pending[found].kind, 0, 0, 0))
                fail($sformatf("refusal %h, expected %h for %s", word,
                               host_word(cid, host, 0, refusal_pending[found].kind, 0, 0, 0),
                               refusal_pending[found].describe()));
            refusal_pending.delete(found);
        end else begin
            fail($sformatf("host completion %h with kind 3", word));
        end
    endtask

    task automatic command_accepted(logic [127:0] descriptor, longint at_edge);
        fde_command record;
        logic [31:0] cand_a;
        logic [31:0] cand_b;
        record = new();
        record.descriptor = descriptor;
        record.cid = int'(descriptor[15:0]);
        record.host = int'(descriptor[19:16]);
        record.ns = int'(descriptor[25:20]);
        record.write = descriptor[26];
        record.accept_edge = at_edge;
        record.kind = predict_kind(record.host, record.ns, at_edge, cand_a, cand_b);
        if (record.kind < 0) begin
            fail($sformatf("bench offered %s with an open outcome", record.describe()));
            record.kind = KIND_DONE;
        end
        if (record.kind != KIND_DONE) begin
            refused_count++;
            refusal_pending.push_back(record);
            return;
        end
        record.candidate[0] = cand_a;
        record.candidate[1] = cand_b;
        record.candidates = (cand_a == cand_b) ? 1 : 2;
        if (record.candidates == 1)
            record.resolve(cand_a);
        host_nonref[record.host]++;
        record.timed = dispatch_queue.size() == 0 && !access_open && dsp_ready_pct == 100 &&
                       !window_busy(out_weight_reg, at_edge) && !window_busy(cong_weight_reg, at_edge) &&
                       inflight_count < TAG_DEPTH - 16;
        for (int r = 0; r < map_count(cand_a); r++)
            if (credit_through(map_drive(cand_a, r), at_edge) < 4)
                record.timed = 0;
        dispatch_queue.push_back(record);
        bounds_note_accepted();
    endtask

    // ------------------------------------------------------------------
    // Sources and sinks, one step per edge
    // ------------------------------------------------------------------
    function automatic logic [127:0] make_command(int host, int ns, bit write);
        logic [127:0] descriptor;
        descriptor = {$urandom, $urandom, $urandom, $urandom};
        descriptor[15:0] = cid_next[15:0];
        descriptor[19:16] = host[3:0];
        descriptor[25:20] = ns[5:0];
        descriptor[26] = write;
        cid_next++;
        return descriptor;
    endfunction

    function automatic bit offer_ok(logic [127:0] descriptor, longint at_edge);
        logic [31:0] a;
        logic [31:0] b;
        return predict_kind(int'(descriptor[19:16]), int'(descriptor[25:20]), at_edge, a, b) >= 0;
    endfunction

    task automatic step_command(longint at_edge, bit taken_last);
        if (cmd_valid && !taken_last)
            return;
        cmd_valid = 0;
        if (script_commands.size() > 0) begin
            if (offer_ok(script_commands[0], at_edge)) begin
                cmd_data = script_commands.pop_front();
                cmd_valid = 1;
            end
            return;
        end
        if (!gen_on || gen_ns.size() == 0 || !chance(gen_rate))
            return;
        for (int attempt = 0; attempt < 6; attempt++) begin
            int host;
            int ns;
            bit write;
            logic [127:0] descriptor;
            host = rand_range(0, NUM_HOSTS - 1);
            if (!gen_host_mask[host])
                continue;
            ns = gen_ns[rand_range(0, gen_ns.size() - 1)];
            write = chance(gen_write_pct);
            descriptor = {$urandom, $urandom, $urandom, $urandom};
            descriptor[15:0] = cid_next[15:0];
            descriptor[19:16] = host[3:0];
            descriptor[25:20] = ns[5:0];
            descriptor[26] = write;
            if (offer_ok(descriptor, at_edge)) begin
                cid_next++;
                cmd_data = descriptor;
                cmd_valid = 1;
                return;
            end
        end
    endtask

    // A second answer from a replica that has already answered, on a tag still in flight
    function automatic bit make_duplicate(output logic [23:0] word);
        int start;
        word = '0;
        start = rand_range(0, TAG_DEPTH - 1);
        for (int i = 0; i < TAG_DEPTH; i++) begin
            fde_command record;
            record = tag_owner[(start + i) % TAG_DEPTH];
            if (record == null || record.mask == 0 || !record.write)
                continue;
            for (int r = 0; r < record.count; r++)
                if (!record.mask[r]) begin
                    word = {8'(rand_range(0, 255)), 5'(record.drives[r]), 11'(record.tag)};
                    return 1;
                end
        end
        return 0;
    endfunction

    // An answer from a drive that was not sent the command, on a tag still in flight
    function automatic bit make_unsent(output logic [23:0] word);
        int start;
        word = '0;
        start = rand_range(0, TAG_DEPTH - 1);
        for (int i = 0; i < TAG_DEPTH; i++) begin
            fde_command record;
            int drive;
            record = tag_owner[(start + i) % TAG_DEPTH];
            if (record == null || record.mask == 0)
                continue;
            if (!record.write && record.count > 1)
                drive = record.drives[(record.read_replica + 1) % record.count];
            else begin
                drive = rand_range(0, NUM_DRIVES - 1);
                while (drive == record.drives[0] || drive == record.drives[1] || drive == record.drives[2])
                    drive = (drive + 1) % NUM_DRIVES;
            end
            word = {8'(rand_range(0, 255)), 5'(drive), 11'(record.tag)};
            return 1;
        end
        return 0;
    endfunction

    function automatic bit job_held(drive_job_t job);
        return !job.force_send && (hold_drive[job.drive] || hold_host[job.record.host]);
    endfunction

    task automatic step_completion(longint at_edge, bit taken_last);
        int best;
        if (drv_cpl_valid && !taken_last)
            return;
        drv_cpl_valid = 0;
        cpl_job_valid = 0;
        cpl_is_bad = 0;
        if (core_in_reset)
            return;

        // Third replica of a write answers at the edge after replica 0 commits
        if (wrap_answers > 0 && drv_dsp_valid && !(dsp_prev_valid && !dsp_prev_taken) &&
            drv_dsp_data[145:144] == 2'd0 && drv_dsp_data[26] && int'(drv_dsp_data[25:20]) == wrap_ns) begin
            wrap_answers--;
            wrap_tag = int'(drv_dsp_data[138:128]);
            drv_cpl_data = {8'h00, 5'(map_drive(map_reg[wrap_ns].cur, 2)), drv_dsp_data[138:128]};
            drv_cpl_valid = 1;
            return;
        end

        if (bad_completions.size() > 0) begin
            drv_cpl_data = bad_completions.pop_front();
            drv_cpl_valid = 1;
            cpl_is_bad = 1;
            bad_sent++;
            return;
        end
        if (live_bad_pct > 0 && chance(live_bad_pct)) begin
            logic [23:0] word;
            if (chance(50) ? make_duplicate(word) : make_unsent(word)) begin
                drv_cpl_data = word;
                drv_cpl_valid = 1;
                cpl_is_bad = 1;
                bad_sent++;
                return;
            end
        end
        if (!cpl_on)
            return;
        best = -1;
        foreach (jobs[i])
            if (jobs[i].due <= at_edge && !job_held(jobs[i]) && (best < 0 || jobs[i].due < jobs[best].due))
                best = i;
        if (best < 0)
            return;
        cpl_job = jobs[best];
        jobs.delete(best);
        cpl_job_valid = 1;
        drv_cpl_data = {cpl_job.status[7:0], cpl_job.drive[4:0], cpl_job.tag[10:0]};
        drv_cpl_valid = 1;
    endtask

    task automatic step_credits(longint at_edge);
        drv_crd_return = '0;
        if (core_in_reset || !credits_counting)
            return;
        for (int d = 0; d < NUM_DRIVES; d++) begin
            if (credit_due[d].size() > 0 && credit_due[d][0] <= at_edge) begin
                void'(credit_due[d].pop_front());
                drv_crd_return[d] = 1'b1;
            end else if (extra_returns[d] > 0) begin
                extra_returns[d]--;
                drv_crd_return[d] = 1'b1;
            end
            if (drv_crd_return[d])
                return_edges[d].push_back(at_edge);
        end
    endtask

    task automatic step_feedthrough_source(bit taken_last);
        if (ft_in_valid && !taken_last)
            return;
        ft_in_valid = 0;
        if (!ft_on || !chance(ft_rate))
            return;
        ft_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 32'(ft_sequence)};
        ft_sequence++;
        ft_in_valid = 1;
    endtask

    // Outputs must be sampled low from the second edge after rst_n falls, until the core leaves reset
    // A fall since the last check is fresh, whatever the count says before its clearing lands.
    bit rst_n_at_last_check = 1;

    task automatic check_reset_outputs(longint at_edge);
        bit fresh_fall;
        fresh_fall = rst_n_at_last_check && !rst_n;
        rst_n_at_last_check = rst_n;
        if (!rst_n && !fresh_fall && edges_since_fall >= 1) begin
            if (cmd_ready || drv_cpl_ready || ft_in_ready || hcpl_valid || drv_dsp_valid || ft_out_valid)
                fail($sformatf("in core reset (%0d edges after rst_n fell): cmd_ready %b drv_cpl_ready %b ft_in_ready %b hcpl_valid %b drv_dsp_valid %b ft_out_valid %b",
                               edges_since_fall, cmd_ready, drv_cpl_ready, ft_in_ready, hcpl_valid, drv_dsp_valid,
                               ft_out_valid));
        end
        if (rst_n && !core_in_reset) begin
            longint after;
            after = at_edge - 1 - core_rise_edge;
            if (cmd_ready && !cmd_ready_seen) begin
                cmd_ready_seen = 1;
                credits_counting = 1;
            end
            if (ft_in_ready)
                ft_ready_seen = 1;
            if (drv_cpl_ready && !cpl_ready_seen) begin
                cpl_ready_seen = 1;
                if (after < HIST_CLEAR_EDGES)
                    fail($sformatf("drv_cpl_ready rose %0d edges after rst_n, before the histogram clear", after));
            end
            if (!cmd_ready_seen && after == READY_RISE_BOUND + 1)
                fail("cmd_ready did not rise within 8 edges of rst_n rising");
            if (!ft_ready_seen && after == READY_RISE_BOUND + 1)
                fail("ft_in_ready did not rise within 8 edges of rst_n rising");
            if (!cpl_ready_seen && !cpl_ready_blocked && after == CPL_READY_RISE_BOUND + 1)
                fail("drv_cpl_ready did not rise within 150 edges of rst_n rising");
        end
    endtask

    // Held words must not change or vanish before their transfer
    task automatic check_held_outputs();
        if (dsp_prev_valid && !dsp_prev_taken && (!drv_dsp_valid || drv_dsp_data !== dsp_prev_word))
            fail($sformatf("dispatch word changed or withdrawn before its transfer: %h", dsp_prev_word));
        if (hcpl_prev_valid && !hcpl_prev_taken && (!hcpl_valid || hcpl_data !== hcpl_prev_word))
            fail($sformatf("host completion changed or withdrawn before its transfer: %h", hcpl_prev_word));
        if (ft_prev_valid && !ft_prev_taken && (!ft_out_valid || ft_out_data !== ft_prev_word))
            fail("feedthrough word changed or withdrawn before its transfer");
    endtask

    bit cmd_taken_last = 0;
    bit cpl_taken_last = 0;
    bit ft_in_taken_last = 0;

    // One step per core clock, at the falling edge: inputs for the next
    // rising edge are set, and that edge's transfers are scored.
    always @(negedge clk) begin
        longint at_edge;
        bit cmd_taken;
        bit cpl_taken;
        bit hcpl_taken;
        bit dsp_taken;
        bit ft_in_taken;
        bit ft_out_taken;
        bit dsp_new;
        at_edge = now_edge + 1;

        check_reset_outputs(at_edge);
        if (rst_n && !core_in_reset)
            check_held_outputs();

        // Inputs for this edge
        step_command(at_edge, cmd_taken_last);
        step_completion(at_edge, cpl_taken_last);
        step_credits(at_edge);
        step_feedthrough_source(ft_in_taken_last);
        hcpl_ready = !hcpl_ready_force_low && chance(hcpl_ready_pct);
        drv_dsp_ready = chance(dsp_ready_pct);
        ft_out_ready = chance(ft_ready_pct);
        drv_cong_level = cong_level;
        cong_ring[at_edge & 15] = cong_level;
        if (!drv_dsp_ready)
            dsp_ready_low_edge = at_edge;
        if (access_open)
            access_edge = at_edge;

        cmd_taken = cmd_valid && cmd_ready;
        cpl_taken = drv_cpl_valid && drv_cpl_ready;
        hcpl_taken = hcpl_valid && hcpl_ready;
        dsp_taken = drv_dsp_valid && drv_dsp_ready;
        ft_in_taken = ft_in_valid && ft_in_ready;
        ft_out_taken = ft_out_valid && ft_out_ready;
        dsp_new = drv_dsp_valid && !(dsp_prev_valid && !dsp_prev_taken);
        if (!drv_cpl_ready && at_edge >= window_start && at_edge < window_end)
            cpl_ready_low_cycles++;

        // Transfers while the core is in reset are lost
        if (rst_n && !core_in_reset) begin
            // Dispatch port
            if (!drv_dsp_valid)
                dsp_clean = 1;
            if (dsp_new)
                dispatch_seen(drv_dsp_data, at_edge);
            if (dsp_taken)
                dispatch_taken(drv_dsp_data, at_edge);
            if (drv_dsp_valid && !drv_dsp_ready)
                dsp_clean = 0;

            // Command port
            if (cmd_taken)
                command_accepted(cmd_data, at_edge);

            // Drive completions
            if (cpl_taken) begin
                completion_accepted(drv_cpl_data, at_edge);
                if (cpl_job_valid && !credit_early)
                    credit_due[cpl_job.drive].push_back(at_edge + credit_delay);
                cpl_job_valid = 0;
            end

            // Host completions
            if (hcpl_taken)
                host_completion_taken(hcpl_data, at_edge);

            // Feedthrough
            if (ft_expect.size() > 0 && ft_expect_timed[0] && ft_expect_edge[0] == at_edge - 1) begin
                if (ft_out_ready && !ft_out_valid) begin
                    fail("feedthrough word not shown one edge after its input transfer");
                    ft_expect_timed[0] = 0;
                end else if (!ft_out_ready) begin
                    ft_expect_timed[0] = 0;
                end
            end
            if (ft_out_taken) begin
                if (ft_expect.size() == 0) begin
                    fail($sformatf("feedthrough word %h with none expected", ft_out_data[31:0]));
                end else begin
                    if (ft_out_data !== ft_expect[0])
                        fail($sformatf("feedthrough word %0d out, expected %0d (lost, repeated or reordered)",
                                       ft_out_data[31:0], ft_expect[0][31:0]));
                    if (ft_expect_timed[0]) begin
                        int latency;
                        latency = int'(at_edge - ft_expect_edge[0]);
                        if (latency > ft_latency_max)
                            ft_latency_max = latency;
                        if (latency < ft_latency_min)
                            ft_latency_min = latency;
                        if (latency != 1)
                            fail($sformatf("feedthrough latency %0d edges", latency));
                    end
                    void'(ft_expect.pop_front());
                    void'(ft_expect_edge.pop_front());
                    void'(ft_expect_timed.pop_front());
                    ft_words_out++;
                end
            end
            if (ft_in_taken) begin
                ft_expect_timed.push_back(ft_expect.size() == 0);
                ft_expect.push_back(ft_in_data);
                ft_expect_edge.push_back(at_edge);
            end
        end

        cmd_taken_last = cmd_taken;
        cpl_taken_last = cpl_taken;
        ft_in_taken_last = ft_in_taken;
        dsp_prev_valid = drv_dsp_valid;
        dsp_prev_taken = dsp_taken;
        dsp_prev_word = drv_dsp_data;
        hcpl_prev_valid = hcpl_valid;
        hcpl_prev_taken = hcpl_taken;
        hcpl_prev_word = hcpl_data;
        ft_prev_valid = ft_out_valid;
        ft_prev_taken = ft_out_taken;
        ft_prev_word = ft_out_data;
    end

    // Reset tracking
    // A fall of rst_n in the same time step as a clock edge must not let that edge's count survive, in
    // whichever order the two processes run, so the count is cleared by a nonblocking assignment and an
    // edge at the fall itself is not counted.
    realtime core_fall_time = 0;

    always @(posedge clk)
        if (!rst_n)
            edges_since_fall <= ($realtime > core_fall_time) ? edges_since_fall + 1 : 0;

    always @(negedge rst_n) begin
        core_fall_time = $realtime;
        if (!power_up) begin
            edges_since_fall <= 0;
            core_in_reset = 1;
            model_core_reset();
        end
    end

    always @(posedge rst_n) begin
        power_up = 0;
        core_in_reset = 0;
        core_rise_edge = now_edge;
        cmd_ready_seen = 0;
        ft_ready_seen = 0;
        cpl_ready_seen = 0;
        if (out_weight_reg.open || cong_weight_reg.open)
            cpl_ready_blocked = 1;
    end

    // ------------------------------------------------------------------
    // Control port master and protocol monitor
    // ------------------------------------------------------------------
    always @(posedge reg_ack) begin
        ack_rise_edge = now_edge;
        ack_rise_time = $realtime;
    end

    realtime mgmt_fall_time = 0;

    always @(posedge mgmt_clk)
        if (!mgmt_rst_n)
            mgmt_edges_since_fall <= ($realtime > mgmt_fall_time) ? mgmt_edges_since_fall + 1 : 0;

    always @(negedge mgmt_rst_n) begin
        mgmt_fall_time = $realtime;
        mgmt_edges_since_fall <= 0;
        mgmt_in_reset = 1;
    end

    always @(posedge mgmt_rst_n)
        mgmt_in_reset = 0;

    // Four-phase handshake states: 0 idle, 1 request, 2 acknowledged, 3 released
    int  handshake_state = 0;

    bit mgmt_rst_n_at_last_check = 1;
    bit mgmt_fresh_fall;

    always @(negedge mgmt_clk) begin
        mgmt_fresh_fall = mgmt_rst_n_at_last_check && !mgmt_rst_n;
        mgmt_rst_n_at_last_check = mgmt_rst_n;
        if (!mgmt_rst_n) begin
            handshake_state = 0;
            if (!mgmt_fresh_fall && mgmt_edges_since_fall >= 1 && (reg_ack !== 1'b0 || reg_rdata !== 32'b0))
                fail($sformatf("in management reset: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
        end else begin
            case (handshake_state)
                0: begin
                    if (reg_ack)
                        fail("reg_ack high without a request");
                    if (reg_req)
                        handshake_state = 1;
                end
                1: begin
                    if (reg_ack)
                        handshake_state = 2;
                    if (!reg_req)
                        handshake_state = reg_ack ? 3 : 0;
                end
                2: begin
                    if (!reg_ack)
                        fail("reg_ack fell while reg_req was still high");
                    if (!reg_req)
                        handshake_state = 3;
                end
                default: begin
                    if (!reg_ack)
                        handshake_state = reg_req ? 1 : 0;
                end
            endcase
        end
    end

    // One register access. Returns 0 when a management reset cut it off.
    task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit ok);
        int guard;
        ok = 0;
        rdata = '0;
        while (!mgmt_rst_n)
            @(negedge mgmt_clk);
        @(negedge mgmt_clk);
        while (reg_ack && mgmt_rst_n)
            @(negedge mgmt_clk);
        reg_write <= write;
        reg_addr <= addr;
        reg_wdata <= wdata;
        reg_req <= 1'b1;
        access_open = 1;
        if (write)
            write_begin(addr, wdata, now_edge + 1);
        guard = 0;
        forever begin
            @(negedge mgmt_clk);
            if (!mgmt_rst_n) begin
                reg_req <= 1'b0;
                access_open = 0;
                return;
            end
            if (reg_ack)
                break;
            guard++;
            if (guard > 3000) begin
                fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", addr));
                reg_req <= 1'b0;
                access_open = 0;
                return;
            end
        end
        rdata = reg_rdata;
        if (write)
            write_end(addr, ack_rise_edge);
        reg_req <= 1'b0;
        guard = 0;
        forever begin
            @(negedge mgmt_clk);
            if (!mgmt_rst_n || !reg_ack)
                break;
            guard++;
            if (guard > 3000) begin
                fail($sformatf("reg_ack stuck high after address %h", addr));
                break;
            end
        end
        access_open = 0;
        ok = 1;
    endtask

    task automatic reg_write_word(logic [11:0] addr, logic [31:0] data);
        logic [31:0] unused;
        bit ok;
        reg_access(1, addr, data, unused, ok);
        if (!ok)
            fail($sformatf("write of %h to %h was cut off", data, addr));
    endtask

    task automatic reg_read_word(logic [11:0] addr, output logic [31:0] data, output longint req_edge,
                                 output longint ack_edge);
        bit ok;
        req_edge = now_edge + 1;
        reg_access(0, addr, 32'b0, data, ok);
        ack_edge = ack_rise_edge;
        if (!ok)
            fail($sformatf("read of %h was cut off", addr));
    endtask

    // ------------------------------------------------------------------
    // Register checks against the model
    // ------------------------------------------------------------------
    // Expected value of a register while nothing moves; 0 when the model does not know it
    function automatic bit idle_value(logic [11:0] addr, output logic [31:0] value);
        int index;
        value = '0;
        if (addr < 12'h040) begin
            value = map_readback(map_reg[addr].cur);
        end else if (addr < 12'h050) begin
            value = limit_reg[addr - 12'h040].cur;
        end else if (addr == ADDR_OUT_WEIGHT) begin
            value = out_weight_reg.cur;
        end else if (addr == ADDR_CONG_WEIGHT) begin
            value = cong_weight_reg.cur;
        end else if (addr == ADDR_DROPPED) begin
            value = dropped_count;
        end else if (addr == ADDR_REFUSED) begin
            value = refused_count;
        end else if (addr >= 12'h060 && addr < 12'h070) begin
            index = addr - 12'h060;
            value = host_nonref[index] - host_released[index];
        end else if (addr >= 12'h100 && addr < 12'h198 && (addr & 12'h01f) < NUM_DRIVES) begin
            int d;
            d = addr & 12'h01f;
            case (addr & 12'hfe0)
                ADDR_MEAN: begin
                    value = drive_model[d].mean;
                    return !drive_model[d].tainted;
                end
                ADDR_DEVIATION: begin
                    value = drive_model[d].deviation;
                    return !drive_model[d].tainted;
                end
                ADDR_OUTSTANDING: value = outstanding_of(d);
                ADDR_CREDIT: begin
                    longint credit;
                    credit = credit_through(d, now_edge);
                    value = (credit > MAX_CREDITS) ? MAX_CREDITS : credit;
                end
                ADDR_SCORE: begin
                    value = 32'(score_of(drive_model[d].mean, drive_model[d].deviation, outstanding_of(d),
                                         out_weight_reg.cur, cong_of(cong_level, d), cong_weight_reg.cur)) &
                            32'h03ff_ffff;
                    return !drive_model[d].tainted;
                end
                default: value = 0;
            endcase
        end else if (addr >= ADDR_HIST && addr < 12'he00) begin
            int d;
            d = (addr - ADDR_HIST) >> 6;
            value = drive_model[d].hist[addr & 12'h03f];
            return !drive_model[d].tainted;
        end
        return 1;
    endfunction

    task automatic check_idle(logic [11:0] addr, string what);
        logic [31:0] value;
        logic [31:0] expected;
        longint req_edge;
        longint ack_edge;
        bit known;
        reg_read_word(addr, value, req_edge, ack_edge);
        known = idle_value(addr, expected);
        if (known && value !== expected)
            fail($sformatf("%s (address %h) read %0d (%h), model %0d (%h)", what, addr, value, value, expected,
                           expected));
    endtask

    // Estimate read in traffic: the value of some edge between request and acknowledge
    task automatic check_estimate_live(int d, bit deviation);
        logic [31:0] value;
        longint req_edge;
        longint ack_edge;
        bit matched;
        int events;
        reg_read_word(deviation ? ADDR_DEVIATION + d : ADDR_MEAN + d, value, req_edge, ack_edge);
        if (drive_model[d].tainted)
            return;
        matched = 0;
        events = drive_model[d].event_edge.size();
        for (int k = 0; k <= events && !matched; k++) begin
            longint m;
            longint v;
            bit possible;
            drive_model[d].value_after(k, m, v);
            possible = (k == 0 || drive_model[d].event_edge[k - 1] + 1 <= ack_edge + 1) &&
                       (k == events || drive_model[d].event_edge[k] + ESTIMATE_BOUND >= req_edge - 1);
            if (possible && value == (deviation ? v : m))
                matched = 1;
        end
        if (!matched)
            fail($sformatf("%s[%0d] read %0d during traffic, no model value between edges %0d and %0d (now %0d)",
                           deviation ? "DEVIATION" : "MEAN", d, value, req_edge, ack_edge,
                           deviation ? drive_model[d].deviation : drive_model[d].mean));
    endtask

    // Histogram read in traffic: counts between those before the request and those before the acknowledge
    task automatic check_hist_live(int d, int bin);
        logic [31:0] value;
        longint req_edge;
        longint ack_edge;
        int unsigned low;
        int unsigned high;
        reg_read_word(ADDR_HIST + 64 * d + bin, value, req_edge, ack_edge);
        if (drive_model[d].tainted)
            return;
        low = drive_model[d].hist_through(bin, req_edge - 2);
        high = drive_model[d].hist_through(bin, ack_edge + 1);
        if (value < low || value > high)
            fail($sformatf("HIST[%0d][%0d] read %0d during traffic, model %0d..%0d", d, bin, value, low, high));
    endtask

    // Every per-drive register, some histogram bins and the counters, with the engine idle
    task automatic check_all_idle(bit with_hist);
        for (int d = 0; d < NUM_DRIVES; d++) begin
            check_idle(ADDR_OUTSTANDING + d, $sformatf("OUTSTANDING[%0d]", d));
            check_idle(ADDR_CREDIT + d, $sformatf("CREDIT[%0d]", d));
            check_idle(ADDR_MEAN + d, $sformatf("MEAN[%0d]", d));
            check_idle(ADDR_DEVIATION + d, $sformatf("DEVIATION[%0d]", d));
            check_idle(ADDR_SCORE + d, $sformatf("SCORE[%0d]", d));
        end
        for (int h = 0; h < NUM_HOSTS; h++)
            check_idle(ADDR_HOST_OUTSTANDING + h, $sformatf("HOST_OUTSTANDING[%0d]", h));
        check_idle(ADDR_DROPPED, "DROPPED");
        check_idle(ADDR_REFUSED, "REFUSED");
        if (with_hist)
            for (int d = 0; d < NUM_DRIVES; d += 5)
                check_hist_bins(d);
    endtask

    // Bins that the model has counts in, and one empty bin
    task automatic check_hist_bins(int d);
        int checked;
        checked = 0;
        for (int b = 0; b < NUM_BINS && checked < 6; b++) begin
            if (drive_model[d].hist[b] != 0 || b == 63) begin
                check_idle(ADDR_HIST + 64 * d + b, $sformatf("HIST[%0d][%0d]", d, b));
                checked++;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Test utilities
    // ------------------------------------------------------------------
    task automatic wait_edges(int n);
        repeat (n) @(negedge clk);
    endtask

    function automatic bit engine_idle();
        return dispatch_queue.size() == 0 && refusal_pending.size() == 0 && inflight_count == 0 &&
               jobs.size() == 0 && !drv_cpl_valid && !cmd_valid && script_commands.size() == 0 &&
               bad_completions.size() == 0 && ft_expect.size() == 0 && !ft_in_valid;
    endfunction

    // Stop offering and wait until every command, completion and word has left
    task automatic drain(int limit, string where);
        bit saved_ft;
        gen_on = 0;
        saved_ft = ft_on;
        ft_on = 0;
        for (int i = 0; i < limit; i++) begin
            if (engine_idle())
                break;
            @(negedge clk);
        end
        if (!engine_idle()) begin
            string pending;
            pending = $sformatf("queue %0d refusals %0d in flight %0d drive jobs %0d ft %0d script %0d",
                                dispatch_queue.size(), refusal_pending.size(), inflight_count, jobs.size(),
                                ft_expect.size(), script_commands.size());
            if (dispatch_queue.size() > 0)
                pending = {pending, " head ", dispatch_queue[0].describe()};
            for (int t = 0; t < TAG_DEPTH; t++)
                if (tag_owner[t] != null) begin
                    pending = {pending, $sformatf(" first in flight %s mask %b owed %b", tag_owner[t].describe(),
                                                  tag_owner[t].mask, tag_owner[t].owed_host)};
                    break;
                end
            fail($sformatf("%s: engine did not drain in %0d edges: %s", where, limit, pending));
        end
        // Credit returns still due and the last estimate updates settle
        wait_edges(40);
        ft_on = saved_ft;
    endtask

    task automatic set_all_latency(int low, int high);
        for (int d = 0; d < NUM_DRIVES; d++) begin
            lat_min[d] = low;
            lat_max[d] = high;
        end
    endtask

    task automatic default_knobs();
        gen_on = 0;
        gen_rate = 100;
        gen_write_pct = 30;
        gen_host_mask = 16'hffff;
        hcpl_ready_pct = 100;
        dsp_ready_pct = 100;
        ft_ready_pct = 100;
        hcpl_ready_force_low = 0;
        ft_on = 0;
        ft_rate = 100;
        cpl_on = 1;
        credit_early = 0;
        credit_delay = 2;
        status_error_pct = 0;
        live_bad_pct = 0;
        set_all_latency(4, 16);
        for (int d = 0; d < NUM_DRIVES; d++)
            hold_drive[d] = 0;
        for (int h = 0; h < NUM_HOSTS; h++)
            hold_host[h] = 0;
    endtask

    // Default namespace map: 0 to 47 hold 1 to 3 distinct drives, 48 to 55
    // are not valid, 56 to 59 are valid with a count of 0, 60 to 63 are spare.
    function automatic logic [31:0] default_entry(int n);
        int d0;
        int d1;
        int d2;
        d0 = (n * 5) % NUM_DRIVES;
        d1 = (d0 + 1 + n % 7) % NUM_DRIVES;
        d2 = (d0 + 9 + n % 5) % NUM_DRIVES;
        if (n < 48)
            return map_word(d0, (n % 3 >= 1) ? d1 : 0, (n % 3 == 2) ? d2 : 0, 1 + n % 3, 1);
        if (n < 56)
            return map_word(d0, d1, d2, 2, 0);
        if (n < 60)
            return map_word(d0, d1, d2, 0, 1);
        return 32'b0;
    endfunction

    task automatic program_map();
        for (int n = 0; n < NUM_NAMESPACES; n++)
            reg_write_word(ADDR_NS_MAP + n, default_entry(n));
    endtask

    // Namespaces the generator uses: mapped ones, plus some that are refused
    task automatic use_namespaces(int first, int last, bit with_refusals);
        gen_ns.delete();
        for (int n = first; n <= last; n++)
            gen_ns.push_back(n);
        if (with_refusals) begin
            gen_ns.push_back(50);
            gen_ns.push_back(57);
            gen_ns.push_back(62);
        end
    endtask

    task automatic wait_core_ready();
        for (int i = 0; i < 400 && !cmd_ready_seen; i++)
            @(negedge clk);
        if (!cmd_ready_seen)
            fail("cmd_ready never rose after reset");
    endtask

    task automatic core_reset(int cycles);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
    endtask

    task automatic mgmt_reset(int cycles);
        @(posedge mgmt_clk);
        #(mgmt_period_ns * 0.3);
        mgmt_rst_n = 1'b0;
        repeat (cycles) @(posedge mgmt_clk);
        #(mgmt_period_ns * 0.3);
        mgmt_rst_n = 1'b1;
    endtask

    // After rst_n: wait for the ports, let the command offered at the first
    // cycle go through, and program the map again with the generator paused.
    task automatic recover_core(bit with_map);
        bit saved;
        wait_core_ready();
        wait_edges(4);
        if (with_map) begin
            saved = gen_on;
            gen_on = 0;
            for (int i = 0; i < 200 && cmd_valid; i++)
                @(negedge clk);
            program_map();
            gen_on = saved;
        end
    endtask

    task automatic power_on();
        rst_n = 1'b0;
        mgmt_rst_n = 1'b0;
        fork
            begin
                repeat (50) @(posedge clk);
                #(period_ns * 0.3);
                rst_n = 1'b1;
            end
            begin
                repeat (12) @(posedge mgmt_clk);
                #(mgmt_period_ns * 0.3);
                mgmt_rst_n = 1'b1;
            end
        join
        wait_core_ready();
        for (int i = 0; i < 200 && !cpl_ready_seen; i++)
            @(negedge clk);
    endtask

    // Congestion level of every drive, 0 to 15
    task automatic random_congestion(int top);
        for (int d = 0; d < NUM_DRIVES; d++)
            cong_level[4 * d +: 4] = 4'(rand_range(0, top));
    endtask

    // Script one command
    task automatic send_command(int host, int ns, bit write);
        script_commands.push_back(make_command(host, ns, write));
    endtask

    task automatic wait_script(int limit);
        for (int i = 0; i < limit && (script_commands.size() > 0 || cmd_valid); i++)
            @(negedge clk);
    endtask

    // Term of a drive after one more sample of the given latency
    function automatic longint term_with(int d, longint latency);
        longint m;
        longint v;
        m = drive_model[d].mean;
        v = drive_model[d].deviation;
        estimate_step(m, v, latency);
        return estimate_term(m, v);
    endfunction

    // Oldest held job of a drive
    function automatic int oldest_job(int d);
        int best;
        best = -1;
        foreach (jobs[i])
            if (jobs[i].drive == d && (best < 0 || jobs[i].due < jobs[best].due))
                best = i;
        return best;
    endfunction

    // Release the oldest held read of drive "from" so that reads of the
    // namespace turn to drive "to"; returns the measured edges, or -1.
    task automatic flip_selection(int ns, int from, int to, output int measured);
        int job;
        longint accept;
        longint predicted;
        measured = -1;
        job = oldest_job(from);
        if (job < 0) begin
            fail($sformatf("no held job of drive %0d to flip with", from));
            return;
        end

        // Wait until the sample is long enough to flip the order surely
        for (int i = 0; i < 2000; i++) begin
            job = oldest_job(from);
            predicted = latency_sample(now_edge + 3, jobs[job].record.commit_low, 0, 0);
            if (term_with(from, predicted) > drive_model[to].term_after(drive_model[to].event_edge.size()) + 3)
                break;
            @(negedge clk);
        end
        jobs[job].force_send = 1;
        jobs[job].due = 0;
        accept = -1;
        for (int i = 0; i < 200 && accept < 0; i++) begin
            @(negedge clk);
            if (drive_model[from].event_edge.size() > 0 &&
                drive_model[from].event_edge[drive_model[from].event_edge.size() - 1] >= now_edge - 1)
                accept = drive_model[from].event_edge[drive_model[from].event_edge.size() - 1];
        end
        if (accept < 0) begin
            fail("flip completion was not accepted");
            return;
        end
        for (int i = 0; i < 64 && measured < 0; i++) begin
            @(negedge clk);
            if (last_read_drive[ns] == to && last_read_commit[ns] > accept)
                measured = int'(last_read_commit[ns] - accept);
        end
        if (measured < 0)
            fail($sformatf("reads of namespace %0d did not turn to drive %0d after the completion at edge %0d", ns,
                           to, accept));
        else begin
            $display("estimate flip drive %0d to %0d: accepted edge %0d, first commit to %0d at edge %0d (%0d edges)",
                     from, to, accept, to, accept + measured, measured);
            if (measured > ESTIMATE_BOUND)
                fail($sformatf("estimate latency %0d edges", measured));
            if (measured > estimate_latency_max)
                estimate_latency_max = measured;
        end
    endtask

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------
    `include "fde_tests.svh"
    `include "latency_tests.svh"

    // Watchdog
    initial begin
        longint limit_edges;
        // The long-latency test holds a read for over half a million edges
        if (!$value$plusargs("watchdog=%d", limit_edges))
            limit_edges = $test$plusargs("test=long") ? 700000 : 400000;
        wait (now_edge >= limit_edges);
        fail($sformatf("watchdog: test still running after %0d edges", limit_edges));
        $display("BENCH FAIL watchdog");
        $finish;
    end

    initial begin
        string name;
        for (int d = 0; d < NUM_DRIVES; d++) begin
            drive_model[d] = new();
            drive_model[d].reset();
            credit_base[d] = START_CREDITS;
        end
        for (int n = 0; n < NUM_NAMESPACES; n++)
            window_set(map_reg[n], 0);
        for (int h = 0; h < NUM_HOSTS; h++)
            window_set(limit_reg[h], HOST_LIMIT_RESET);
        window_set(out_weight_reg, OUT_WEIGHT_RESET);
        window_set(cong_weight_reg, CONG_WEIGHT_RESET);
        if ($value$plusargs("test=%s", name))
            test_name = name;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($value$plusargs("max_fail=%d", max_fail));
        verbose = $test$plusargs("verbose");
        void'($urandom(seed));
        default_knobs();
        power_on();
        case (test_name)
            "workload": test_workload();
            "latency": test_latency();
            "random": test_random();
            "reset": test_reset();
            "sweep": test_sweep();
            "review": test_review();
            "corner": test_corner();
            "long": test_long();
            "bounds": test_bounds();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        print_figures();
        if (fail_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures", fail_count);
        $finish;
    end

    task automatic print_figures();
        if (dispatch_latency_count > 0)
            $display("FIGURE dispatch_latency_cycles %0d", dispatch_latency_max);
        if (estimate_latency_max >= 0)
            $display("FIGURE estimate_latency_cycles %0d", estimate_latency_max);
        if (ft_latency_max >= 0)
            $display("FIGURE feedthrough_latency_cycles %0d", ft_latency_max);
        $display("FIGURE cycles %0d", now_edge);
    endtask

endmodule
