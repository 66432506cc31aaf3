// Test sequences of the mikkeli_fde testbench

    // Sustained workload: a command and a completion offered every edge
    task automatic test_workload();
        longint length;
        int dispatch_rate;
        int completion_rate;
        program_map();
        random_congestion(3);
        use_namespaces(0, 47, 0);
        gen_rate = 100;
        gen_write_pct = 35;
        for (int d = 0; d < NUM_DRIVES; d++) begin
            lat_min[d] = 4 + d % 5;
            lat_max[d] = lat_min[d] + 8 + d % 7;
        end
        ft_on = 1;
        ft_rate = 100;

        // Completions start once the drives hold a backlog
        cpl_on = 0;
        gen_on = 1;
        wait_edges(160);
        cpl_on = 1;
        wait_edges(200);

        length = 3000;
        window_start = now_edge + 1;
        window_end = window_start + length;
        wait_edges(int'(length) + 1);
        gen_on = 0;
        drain(6000, "workload");

        dispatch_rate = int'(window_dispatches * 100 / length);
        completion_rate = int'(window_completions * 100 / length);
        $display("FIGURE dispatch_rate_pct %0d", dispatch_rate);
        $display("FIGURE completion_rate_pct %0d", completion_rate);
        $display("workload: %0d dispatches and %0d completions in %0d edges, drv_cpl_ready low %0d edges, %0d feedthrough words",
                 window_dispatches, window_completions, length, cpl_ready_low_cycles, ft_words_out);
        if (dispatch_rate < 100)
            fail($sformatf("dispatch rate %0d per 100 edges in the sustained window", dispatch_rate));
        if (completion_rate < 100)
            fail($sformatf("completion rate %0d per 100 edges in the sustained window", completion_rate));
        check_all_idle(1);
    endtask

    // Prime a drive's estimates with reads of a one-drive namespace at a fixed latency
    task automatic prime_drive(int ns, int drive, int latency, int samples);
        lat_min[drive] = latency;
        lat_max[drive] = latency;
        for (int i = 0; i < samples; i++) begin
            send_command(i % NUM_HOSTS, ns, 0);
            wait_edges(6);
        end
        drain(2000, "prime");
    endtask

    // Both 8-edge bounds at the ports
    task automatic test_latency();
        int measured;
        int drive_a;
        int drive_b;
        drive_a = 2;
        drive_b = 5;
        program_map();
        reg_write_word(ADDR_NS_MAP + 60, map_word(drive_a, 0, 0, 1, 1));
        reg_write_word(ADDR_NS_MAP + 61, map_word(drive_b, 0, 0, 1, 1));
        reg_write_word(ADDR_NS_MAP + 62, map_word(drive_a, drive_b, 0, 2, 1));
        ft_on = 1;
        ft_rate = 30;

        // Command to dispatch, one command at a time
        for (int i = 0; i < 48; i++) begin
            send_command(i % NUM_HOSTS, i, i % 3 == 0);
            wait_edges(30);
        end
        drain(2000, "dispatch latency");
        if (dispatch_latency_count < 40)
            fail($sformatf("only %0d commands were timed", dispatch_latency_count));

        // Completion to selection: only the estimates count
        reg_write_word(ADDR_OUT_WEIGHT, 0);
        reg_write_word(ADDR_CONG_WEIGHT, 0);
        prime_drive(60, drive_a, 19, 12);
        prime_drive(61, drive_b, 21, 12);
        if (drive_model[drive_a].term_after(12) >= drive_model[drive_b].term_after(12))
            fail("latency setup: drive A does not score below drive B");

        // Reads of the two-drive namespace queued at every edge; held reads return credits early
        hold_drive[drive_a] = 1;
        hold_drive[drive_b] = 1;
        credit_early = 1;
        credit_delay = 3;
        use_namespaces(62, 62, 0);
        gen_write_pct = 0;
        gen_rate = 100;
        gen_on = 1;
        wait_edges(40);
        if (last_read_drive[62] != drive_a)
            fail("reads of the two-drive namespace do not go to drive A");
        flip_selection(62, drive_a, drive_b, measured);
        wait_edges(20);
        flip_selection(62, drive_b, drive_a, measured);
        wait_edges(20);
        flip_selection(62, drive_a, drive_b, measured);
        gen_on = 0;
        wait_script(100);
        hold_drive[drive_a] = 0;
        hold_drive[drive_b] = 0;
        drain(6000, "estimate latency");
        credit_early = 0;
        check_all_idle(0);
        check_hist_bins(drive_a);
        check_hist_bins(drive_b);
    endtask

    // New drives for namespace n that keep its count, with a new first drive
    function automatic logic [31:0] shuffled_entry(int n);
        logic [31:0] old;
        int count;
        int d0;
        int d1;
        int d2;
        old = map_reg[n].cur;
        count = map_count(old);
        d0 = (map_drive(old, 0) + 1 + rand_range(0, 4)) % NUM_DRIVES;
        d1 = (d0 + 3) % NUM_DRIVES;
        d2 = (d0 + 11) % NUM_DRIVES;
        return map_word(d0, count > 1 ? d1 : 0, count > 2 ? d2 : 0, count, 1);
    endfunction

    // Stale and never-used tags, sent with no command between ingress and dispatch port
    task automatic quiet_bad_completions(int count);
        bit saved;
        saved = gen_on;
        gen_on = 0;
        for (int i = 0; i < 3000 && (dispatch_queue.size() > 0 || cmd_valid); i++)
            @(negedge clk);
        wait_edges(12);
        for (int i = 0; i < count; i++) begin
            int tag;
            int drive;
            if (i % 2 == 0 && done_records.size() > 0) begin
                fde_command record;
                record = done_records[rand_range(0, done_records.size() - 1)];
                tag = record.tag;
                drive = record.drives[0];
            end else begin
                tag = rand_range(0, TAG_DEPTH - 1);
                drive = rand_range(0, NUM_DRIVES - 1);
            end
            if (tag_owner[tag] == null)
                bad_completions.push_back({8'(rand_range(0, 255)), 5'(drive), 11'(tag)});
        end
        for (int i = 0; i < 2000 && (bad_completions.size() > 0 || drv_cpl_valid); i++)
            @(negedge clk);
        wait_edges(8);
        gen_on = saved;
    endtask

    // Management traffic in the middle of command traffic
    task automatic live_management(int rounds);
        logic [31:0] value;
        longint req_edge;
        longint ack_edge;
        for (int i = 0; i < rounds; i++) begin
            int d;
            int n;
            d = rand_range(0, NUM_DRIVES - 1);
            check_estimate_live(d, 0);
            check_estimate_live(d, 1);
            check_hist_live(d, rand_range(0, 40));
            n = rand_range(0, 47);
            if (chance(50)) begin
                reg_write_word(ADDR_NS_MAP + n, shuffled_entry(n));
                check_idle(ADDR_NS_MAP + n, "NS_MAP after a rewrite");
            end else begin
                check_idle(ADDR_NS_MAP + rand_range(48, 63), "NS_MAP");
            end
            check_idle(ADDR_HOST_LIMIT + rand_range(0, 15), "HOST_LIMIT");
            wait_edges(rand_range(20, 120));
        end
    endtask

    // Random ready on every output, refusals, bad completions and management traffic
    task automatic test_random();
        program_map();
        random_congestion(5);
        use_namespaces(0, 47, 1);
        gen_rate = 45;
        gen_write_pct = 35;
        status_error_pct = 8;
        hcpl_ready_pct = 60;
        ft_ready_pct = 50;
        ft_on = 1;
        ft_rate = 60;
        live_bad_pct = 3;
        for (int d = 0; d < NUM_DRIVES; d++) begin
            lat_min[d] = 1 + d % 3;
            lat_max[d] = 10 + 2 * d;
        end
        gen_on = 1;

        // Estimates exact while the dispatch port never stalls
        wait_edges(400);
        live_management(6);
        reg_write_word(ADDR_OUT_WEIGHT, rand_range(0, 40));
        live_management(2);
        reg_write_word(ADDR_CONG_WEIGHT, rand_range(0, 40));
        random_congestion(15);
        live_management(2);

        // A host at its lowered limit
        hold_host[5] = 1;
        reg_write_word(ADDR_HOST_LIMIT + 5, 3);
        wait_edges(600);
        hold_host[5] = 0;
        live_management(2);
        quiet_bad_completions(12);
        reg_write_word(ADDR_HOST_LIMIT + 5, 40);

        // Writes waiting for credit: returns come late
        credit_delay = 60;
        wait_edges(800);
        credit_delay = 2;
        live_management(2);

        // Random dispatch ready as well
        dsp_ready_pct = 55;
        wait_edges(1500);
        reg_write_word(ADDR_OUT_WEIGHT, rand_range(0, 40));
        wait_edges(500);
        drain(8000, "random");
        live_bad_pct = 0;

        // Correct traffic after the bad completions
        dsp_ready_pct = 100;
        gen_on = 1;
        wait_edges(300);
        drain(4000, "random tail");
        check_all_idle(1);
        for (int n = 0; n < 48; n += 7)
            check_idle(ADDR_NS_MAP + n, "NS_MAP");
        check_idle(ADDR_OUT_WEIGHT, "OUT_WEIGHT");
        check_idle(ADDR_CONG_WEIGHT, "CONG_WEIGHT");
    endtask

    // Reads of namespaces whose entry is the same before and after a core reset
    bit background_reads = 0;

    task automatic background_map_reads();
        while (background_reads) begin
            logic [31:0] value;
            bit ok;
            int n;
            n = rand_range(48, 55);
            reg_access(0, ADDR_NS_MAP + n, 32'b0, value, ok);
            if (ok && value !== map_readback(default_entry(n)))
                fail($sformatf("NS_MAP[%0d] read %h, expected %h", n, value, map_readback(default_entry(n))));
            repeat (rand_range(0, 3)) @(negedge mgmt_clk);
        end
    endtask

    // Commands in flight at a core reset; their tags come back to new reads
    task automatic tag_reuse_after_reset();
        int old_drive[TAG_DEPTH];
        int reused;
        int sent;
        for (int t = 0; t < TAG_DEPTH; t++)
            old_drive[t] = -1;
        cpl_on = 0;
        gen_rate = 100;
        gen_write_pct = 0;
        gen_on = 1;
        credit_early = 1;
        wait_edges(150);
        for (int t = 0; t < TAG_DEPTH; t++)
            if (tag_owner[t] != null && tag_owner[t].dispatched > 0)
                old_drive[t] = tag_owner[t].drives[tag_owner[t].read_replica];
        core_reset(CORE_RESET_MIN + 20);
        recover_core(1);

        // New reads, held at the drives
        wait_edges(150);
        gen_on = 0;
        wait_script(100);
        wait_edges(20);
        reused = 0;
        sent = 0;
        for (int t = 0; t < TAG_DEPTH; t++) begin
            fde_command record;
            record = tag_owner[t];
            if (record == null || old_drive[t] < 0)
                continue;
            reused++;
            if (record.drives[0] != old_drive[t] && record.drives[1] != old_drive[t] &&
                record.drives[2] != old_drive[t]) begin
                bad_completions.push_back({8'h00, 5'(old_drive[t]), 11'(t)});
                sent++;
            end
        end
        $display("tag reuse: %0d reads reuse a tag from before the reset, %0d old answers sent", reused, sent);
        if (reused == 0)
            fail("no tag was reused after the core reset");
        wait_edges(200);
        cpl_on = 1;
        drain(4000, "tag reuse");
        credit_early = 0;
        check_idle(ADDR_DROPPED, "DROPPED after old answers");
    endtask

    // Resets alone and together, in traffic and from random states
    task automatic test_reset();
        program_map();
        random_congestion(4);
        use_namespaces(0, 47, 1);
        gen_rate = 60;
        gen_write_pct = 30;
        hcpl_ready_pct = 80;
        ft_on = 1;
        ft_rate = 70;
        ft_ready_pct = 80;
        set_all_latency(2, 30);

        // Core reset alone in traffic, with tags reused afterwards
        tag_reuse_after_reset();
        gen_write_pct = 30;
        gen_rate = 60;

        // Management reset alone in traffic, with register reads running
        gen_on = 1;
        background_reads = 1;
        fork
            background_map_reads();
        join_none
        wait_edges(300);
        $display("reset: management reset in traffic, edge %0d", now_edge);
        mgmt_reset(MGMT_RESET_MIN + 3);
        wait_edges(500);
        background_reads = 0;
        wait_edges(200);

        // Minimum lengths from random states: core, management, both
        for (int i = 0; i < 9; i++) begin
            int kind;
            kind = i % 3;
            hcpl_ready_pct = rand_range(40, 100);
            dsp_ready_pct = chance(50) ? 100 : rand_range(40, 100);
            ft_ready_pct = rand_range(40, 100);
            gen_on = 1;
            background_reads = 1;
            fork
                background_map_reads();
            join_none
            wait_edges(rand_range(50, 500));
            $display("reset: %s reset at minimum length, edge %0d", kind == 0 ? "core" : kind == 1 ? "management" : "both",
                     now_edge);
            if (kind == 0)
                core_reset(CORE_RESET_MIN);
            else if (kind == 1)
                mgmt_reset(MGMT_RESET_MIN);
            else
                fork
                    core_reset(CORE_RESET_MIN);
                    begin
                        #(rand_range(0, 30) * 1.0);
                        mgmt_reset(MGMT_RESET_MIN);
                    end
                join
            background_reads = 0;
            wait_edges(100);
            if (kind != 1)
                recover_core(1);
            wait_edges(rand_range(100, 300));
        end
        dsp_ready_pct = 100;
        drain(8000, "reset");
        check_all_idle(1);
    endtask

    // Control port access cut by a reset that starts at a given management edge
    task automatic swept_access(bit write, int kind, int offset, logic [11:0] addr, logic [31:0] data,
                                output logic [31:0] rdata, output bit ok, output realtime ack_time,
                                output realtime rise_time);
        ack_time = 0;
        rise_time = 0;
        fork
            begin
                reg_access(write, addr, data, rdata, ok);
                ack_time = ack_rise_time;
            end
            begin
                @(posedge reg_req);
                repeat (offset) @(negedge mgmt_clk);
                #(mgmt_period_ns * 0.1);
                if (kind == 0) begin
                    rst_n = 1'b0;
                    repeat (CORE_RESET_MIN) @(posedge clk);
                    #(period_ns * 0.3);
                    rst_n = 1'b1;
                end else if (kind == 1) begin
                    mgmt_rst_n = 1'b0;
                    repeat (MGMT_RESET_MIN) @(posedge mgmt_clk);
                    #(mgmt_period_ns * 0.3);
                    mgmt_rst_n = 1'b1;
                end else begin
                    rst_n = 1'b0;
                    mgmt_rst_n = 1'b0;
                    fork
                        begin
                            repeat (CORE_RESET_MIN) @(posedge clk);
                            #(period_ns * 0.3);
                            rst_n = 1'b1;
                        end
                        begin
                            repeat (MGMT_RESET_MIN) @(posedge mgmt_clk);
                            #(mgmt_period_ns * 0.3);
                            mgmt_rst_n = 1'b1;
                        end
                    join
                end
                rise_time = $realtime;
            end
        join
        // A cut-off access ends when the reset does
        while (!rst_n || !mgmt_rst_n)
            @(negedge mgmt_clk);
        if (kind != 1)
            wait_core_ready();
    endtask

    // An acknowledge that rose between the fall of rst_n and the core leaving reset (the staged reset's
    // release, a few clk edges after the rise)
    function automatic bit in_core_reset(realtime ack_time, realtime rise_time);
        return ack_time > core_fall_time && ack_time < rise_time + 5 * period_ns;
    endfunction

    // Length in management edges of an undisturbed access
    task automatic access_length(bit write, logic [11:0] addr, logic [31:0] data, output int edges);
        logic [31:0] value;
        bit ok;
        edges = 0;
        fork
            reg_access(write, addr, data, value, ok);
            begin
                @(posedge reg_req);
                while (reg_req || reg_ack) begin
                    @(negedge mgmt_clk);
                    edges++;
                end
            end
        join
    endtask

    // A reset started in every management edge of a read and of a write
    task automatic test_sweep();
        int read_edges;
        int write_edges;
        logic [31:0] value;
        longint req_edge;
        longint ack_edge;
        ft_on = 1;
        ft_rate = 50;
        reg_write_word(ADDR_CONG_WEIGHT, 32'h5a);
        access_length(0, ADDR_CONG_WEIGHT, 0, read_edges);
        access_length(1, ADDR_OUT_WEIGHT, 16, write_edges);
        $display("sweep: a read takes %0d management edges, a write %0d", read_edges, write_edges);
        if (read_edges < 3 || write_edges < 3 || read_edges > 40 || write_edges > 40)
            fail("access lengths out of range");

        for (int kind = 0; kind < 3; kind++) begin
            // Reads of a register that a core reset returns to 32
            for (int offset = 0; offset <= read_edges + 1; offset++) begin
                bit ok;
                realtime ack_time;
                realtime rise_time;
                reg_write_word(ADDR_CONG_WEIGHT, 32'h5a);
                swept_access(0, kind, offset, ADDR_CONG_WEIGHT, 0, value, ok, ack_time, rise_time);
                if (kind == 0 && !ok)
                    fail($sformatf("read cut off by a core reset at offset %0d", offset));
                if (kind != 1 && ok && in_core_reset(ack_time, rise_time))
                    fail($sformatf("read acknowledged during a %s reset at offset %0d",
                                   kind == 0 ? "core" : "combined", offset));
                else if (ok && value !== ((kind != 1 && ack_time > core_fall_time) ? CONG_WEIGHT_RESET : 32'h5a))
                    fail($sformatf("read under a %s reset at offset %0d returned %h",
                                   kind == 0 ? "core" : kind == 1 ? "management" : "combined", offset, value));
                // The access right after the reset
                reg_read_word(ADDR_CONG_WEIGHT, value, req_edge, ack_edge);
                if (value !== (kind == 1 ? 32'h5a : CONG_WEIGHT_RESET))
                    fail($sformatf("CONG_WEIGHT read %h after a %s reset at read offset %0d", value,
                                   kind == 0 ? "core" : kind == 1 ? "management" : "combined", offset));
            end

            // Writes of the weight, the longest core access
            for (int offset = 0; offset <= write_edges + 1; offset++) begin
                bit ok;
                realtime ack_time;
                realtime rise_time;
                logic [31:0] previous_weight;
                previous_weight = out_weight_reg.cur;
                swept_access(1, kind, offset, ADDR_OUT_WEIGHT, 32'h33, value, ok, ack_time, rise_time);
                reg_read_word(ADDR_OUT_WEIGHT, value, req_edge, ack_edge);
                if (kind == 0) begin
                    if (!ok)
                        fail($sformatf("write cut off by a core reset at offset %0d", offset));
                    else if (in_core_reset(ack_time, rise_time))
                        fail($sformatf("write acknowledged during the core reset at offset %0d, weight reads %h",
                                       offset, value));
                    else if (ack_time < core_fall_time && value !== OUT_WEIGHT_RESET)
                        fail($sformatf("write acknowledged before the core reset at offset %0d, weight reads %h",
                                       offset, value));
                    else if (ack_time > core_fall_time && value !== 32'h33)
                        fail($sformatf("write acknowledged after the core reset at offset %0d, weight reads %h",
                                       offset, value));
                end else if (kind == 1) begin
                    if (value !== 32'h33 && value !== previous_weight)
                        fail($sformatf("weight reads %h after a management reset at write offset %0d (was %h)", value,
                                       offset, previous_weight));
                end else begin
                    if (ok && in_core_reset(ack_time, rise_time))
                        fail($sformatf("write acknowledged during both resets at offset %0d", offset));
                    else if (ok && ack_time > core_fall_time && value !== 32'h33)
                        fail($sformatf("write acknowledged after both resets at offset %0d, weight reads %h",
                                       offset, value));
                    else if (value !== 32'h33 && value !== OUT_WEIGHT_RESET)
                        fail($sformatf("weight reads %h after both resets at write offset %0d", value, offset));
                end
                // Settle the model on a known weight
                reg_write_word(ADDR_OUT_WEIGHT, 32'h10 + offset);
                check_idle(ADDR_OUT_WEIGHT, "OUT_WEIGHT after the repeated write");
            end
        end

        // Traffic still works after all of this
        program_map();
        use_namespaces(0, 47, 1);
        gen_rate = 50;
        gen_on = 1;
        wait_edges(600);
        drain(4000, "sweep");
        check_all_idle(0);
    endtask

    // Dispatch rate of back-to-back three-replica writes
    task automatic review_write_rate();
        longint start;
        longint dispatched;
        longint length;
        gen_ns.delete();
        for (int n = 2; n < 48; n += 3)
            gen_ns.push_back(n);
        gen_write_pct = 100;
        gen_rate = 100;
        set_all_latency(10, 10);
        cpl_on = 0;
        gen_on = 1;
        wait_edges(100);
        cpl_on = 1;
        wait_edges(100);
        length = 3000;
        start = total_dispatches;
        wait_edges(int'(length));
        dispatched = total_dispatches - start;
        gen_on = 0;
        $display("review: %0d three-replica write dispatches in %0d edges", dispatched, length);
        if (dispatched * 100 / length < 100)
            fail($sformatf("back-to-back three-replica writes reach %0d dispatches per 100 edges",
                           dispatched * 100 / length));
        drain(6000, "three-replica writes");
    endtask

    // Bursts into one bin of one drive, and back-to-back estimates
    task automatic review_bursts();
        int drive;
        drive = 7;
        reg_write_word(ADDR_NS_MAP + 60, map_word(drive, 0, 0, 1, 1));
        for (int burst = 0; burst < 4; burst++) begin
            lat_min[drive] = 30 + 40 * burst;
            lat_max[drive] = (burst == 3) ? 90 : lat_min[drive];
            for (int i = 0; i < 10; i++)
                send_command(i, 60, burst == 2 && i % 2 == 1);
            wait_edges(20);
            check_hist_live(drive, hist_bin(lat_min[drive] + 1));
            drain(3000, "burst");
            check_hist_bins(drive);
            check_idle(ADDR_MEAN + drive, "MEAN after a burst");
            check_idle(ADDR_DEVIATION + drive, "DEVIATION after a burst");
        end
    endtask

    // A write that waits for one replica's credit
    task automatic review_credit_wait();
        int held;
        reg_write_word(ADDR_NS_MAP + 61, map_word(3, 9, 14, 3, 1));
        reg_write_word(ADDR_NS_MAP + 63, map_word(9, 0, 0, 1, 1));
        hold_drive[9] = 1;
        for (int i = 0; i < 32; i++)
            send_command(i % NUM_HOSTS, 63, 0);
        wait_script(400);
        wait_edges(40);
        check_idle(ADDR_CREDIT + 9, "CREDIT of a drive with every credit taken");
        send_command(3, 61, 1);
        send_command(4, 60, 0);
        wait_script(100);
        wait_edges(200);
        if (dispatch_queue.size() == 0 || !dispatch_queue[0].write)
            fail("write to a drive without credit did not wait");
        else if (dispatch_queue[0].dispatched != 0)
            fail("write replicas split while one drive had no credit");
        held = oldest_job(9);
        jobs[held].force_send = 1;
        jobs[held].due = 0;
        wait_edges(60);
        hold_drive[9] = 0;
        drain(3000, "credit wait");
        check_idle(ADDR_MEAN + 3, "MEAN[3] after a credit wait");
        check_idle(ADDR_MEAN + 9, "MEAN[9] after a credit wait");
        check_idle(ADDR_MEAN + 14, "MEAN[14] after a credit wait");
        check_idle(ADDR_DEVIATION + 14, "DEVIATION[14] after a credit wait");
        check_idle(ADDR_CREDIT + 9, "CREDIT[9] after a credit wait");
    endtask

    // Weight writes with commands and completions in flight; the sums are
    // checked before any later write reloads them.
    task automatic review_weight_change();
        use_namespaces(0, 47, 0);
        gen_write_pct = 30;
        gen_rate = 80;
        set_all_latency(5, 60);
        for (int round = 0; round < 3; round++) begin
            gen_on = 1;
            wait_edges(300);
            reg_write_word(ADDR_OUT_WEIGHT, round == 0 ? 5 : round == 1 ? 40 : 0);
            wait_edges(150);
            if (round == 1)
                reg_write_word(ADDR_CONG_WEIGHT, 3);
            wait_edges(150);
            drain(5000, "weight change");
            check_all_idle(0);
        end
        reg_write_word(ADDR_OUT_WEIGHT, OUT_WEIGHT_RESET);
        reg_write_word(ADDR_CONG_WEIGHT, CONG_WEIGHT_RESET);
    endtask

    // Host completions held back: estimates still move, drv_cpl_ready drops instead
    task automatic review_hcpl_stall();
        int measured;
        int drive_a;
        int drive_b;
        int drive_c;
        int low_seen;
        drive_a = 10;
        drive_b = 11;
        drive_c = 12;
        reg_write_word(ADDR_NS_MAP + 60, map_word(drive_a, 0, 0, 1, 1));
        reg_write_word(ADDR_NS_MAP + 61, map_word(drive_b, 0, 0, 1, 1));
        reg_write_word(ADDR_NS_MAP + 62, map_word(drive_a, drive_b, 0, 2, 1));
        reg_write_word(ADDR_NS_MAP + 63, map_word(drive_c, 0, 0, 1, 1));
        reg_write_word(ADDR_OUT_WEIGHT, 0);
        reg_write_word(ADDR_CONG_WEIGHT, 0);
        prime_drive(60, drive_a, 15, 12);
        prime_drive(61, drive_b, 17, 12);

        // Reads go to the drive that scores lower now
        if (drive_model[drive_a].term_after(drive_model[drive_a].event_edge.size()) >
            drive_model[drive_b].term_after(drive_model[drive_b].event_edge.size())) begin
            drive_a = 11;
            drive_b = 10;
        end

        // Reads of drive C wait at the drive for the stall
        hold_drive[drive_c] = 1;
        credit_early = 1;
        credit_delay = 3;
        for (int i = 0; i < 80; i++)
            send_command(i % NUM_HOSTS, 63, 0);
        wait_script(400);

        hcpl_ready_force_low = 1;
        hold_drive[drive_a] = 1;
        hold_drive[drive_b] = 1;
        use_namespaces(62, 62, 0);
        gen_write_pct = 0;
        gen_rate = 100;
        gen_on = 1;
        wait_edges(60);
        flip_selection(62, drive_a, drive_b, measured);
        hold_drive[drive_c] = 0;
        low_seen = 0;
        for (int i = 0; i < 200; i++) begin
            @(negedge clk);
            if (!drv_cpl_ready)
                low_seen++;
        end
        if (low_seen == 0)
            fail("drv_cpl_ready never dropped while hcpl_ready was held low");
        if (hcpl_valid === 1'b0)
            fail("no host completion waiting while hcpl_ready was held low");
        gen_on = 0;
        wait_script(100);
        hcpl_ready_force_low = 0;
        hold_drive[drive_a] = 0;
        hold_drive[drive_b] = 0;
        drain(6000, "host completion stall");
        credit_early = 0;
        check_idle(ADDR_MEAN + drive_a, "MEAN after the stall");
        check_idle(ADDR_MEAN + drive_b, "MEAN after the stall");
        check_idle(ADDR_MEAN + drive_c, "MEAN after the stall");
        reg_write_word(ADDR_OUT_WEIGHT, OUT_WEIGHT_RESET);
        reg_write_word(ADDR_CONG_WEIGHT, CONG_WEIGHT_RESET);
    endtask

    // Every tag in flight at once
    task automatic review_tag_exhaustion();
        int low_run;
        int longest;
        for (int h = 0; h < NUM_HOSTS; h++)
            reg_write_word(ADDR_HOST_LIMIT + h, 200);
        use_namespaces(0, 47, 0);
        gen_write_pct = 10;
        gen_rate = 100;
        credit_early = 1;
        credit_delay = 2;
        cpl_on = 0;
        gen_on = 1;
        low_run = 0;
        longest = 0;
        for (int i = 0; i < 2600; i++) begin
            @(negedge clk);
            if (cmd_valid && !cmd_ready)
                low_run++;
            else
                low_run = 0;
            if (low_run > longest)
                longest = low_run;
        end
        $display("review: %0d tags in flight, cmd_ready low for %0d edges", inflight_count, longest);
        if (inflight_count != TAG_DEPTH)
            fail($sformatf("%0d tags in flight with every completion held, expected %0d", inflight_count,
                           TAG_DEPTH));
        if (longest < 200)
            fail("cmd_ready did not stay low with no free tag");
        gen_on = 0;
        cpl_on = 1;
        drain(12000, "tag exhaustion");
        credit_early = 0;
        for (int h = 0; h < NUM_HOSTS; h++)
            reg_write_word(ADDR_HOST_LIMIT + h, HOST_LIMIT_RESET);
    endtask

    // Design review findings and the extra cases
    task automatic test_review();
        logic [31:0] value;
        longint req_edge;
        longint ack_edge;
        program_map();
        random_congestion(2);

        // Findings 1 and 11: three-replica writes, answers on consecutive edges; one-replica commands
        review_write_rate();
        gen_ns.delete();
        for (int n = 0; n < 48; n += 3)
            gen_ns.push_back(n);
        gen_write_pct = 50;
        gen_rate = 70;
        gen_on = 1;
        wait_edges(400);
        drain(3000, "one-replica commands");

        // Findings 2 and 3
        review_bursts();

        // Finding 4: bad completions, then correct traffic
        use_namespaces(0, 47, 0);
        gen_rate = 50;
        gen_write_pct = 50;
        live_bad_pct = 10;
        gen_on = 1;
        wait_edges(600);
        live_bad_pct = 0;
        quiet_bad_completions(16);
        gen_on = 1;
        wait_edges(300);
        drain(4000, "bad completions");
        check_idle(ADDR_DROPPED, "DROPPED");
        $display("review: %0d bad completions sent, %0d dropped", bad_sent, dropped_count);

        // Finding 7 and case (c)
        review_weight_change();

        // Finding 8
        review_credit_wait();

        // Case (d)
        review_hcpl_stall();

        // Tag pool empty
        review_tag_exhaustion();

        // Credit count holds at 63
        extra_returns[0] = 40;
        wait_edges(80);
        check_idle(ADDR_CREDIT, "CREDIT held at 63");
        credit_base[0] -= credit_through(0, now_edge) - MAX_CREDITS;
        send_command(0, 0, 0);
        send_command(1, 0, 1);
        wait_script(100);
        drain(1000, "credit ceiling");
        check_idle(ADDR_CREDIT, "CREDIT after the ceiling");

        // Unlisted addresses and spare map bits
        reg_write_word(12'h05a, 32'hffff_ffff);
        reg_write_word(12'h198, 32'hffff_ffff);
        reg_write_word(12'he00, 32'hffff_ffff);
        reg_write_word(12'h7ff, 32'hffff_ffff);
        check_idle(12'h05a, "unlisted address");
        check_idle(12'h198, "unlisted address");
        check_idle(12'he00, "unlisted address");
        check_idle(12'h7ff, "unlisted address");
        check_idle(12'hfff, "unlisted address");
        reg_write_word(ADDR_NS_MAP + 60, map_word(4, 8, 0, 2, 1) | 32'h7ffe_0000);
        check_idle(ADDR_NS_MAP + 60, "NS_MAP with spare bits written");
        send_command(2, 60, 1);
        send_command(2, 60, 0);
        wait_script(100);
        drain(1000, "spare map bits");
        check_all_idle(1);
    endtask

    // Back-to-back reads over two drives whose scores are all 0: each read
    // must stay on replica 0, including the one right after a commit
    task automatic corner_tied_scores();
        reg_write_word(ADDR_OUT_WEIGHT, 0);
        reg_write_word(ADDR_CONG_WEIGHT, 0);
        reg_write_word(ADDR_NS_MAP + 60, map_word(17, 3, 0, 2, 1));
        hold_drive[17] = 1;
        hold_drive[3] = 1;
        for (int i = 0; i < 24; i++)
            send_command(i % NUM_HOSTS, 60, 0);
        wait_script(200);
        wait_edges(30);
        if (last_read_drive[60] != 17)
            fail("reads with tied scores left replica 0");
        hold_drive[17] = 0;
        hold_drive[3] = 0;
        drain(3000, "tied scores");
        check_idle(ADDR_SCORE + 17, "SCORE[17] with zero weights");
        reg_write_word(ADDR_OUT_WEIGHT, OUT_WEIGHT_RESET);
        reg_write_word(ADDR_CONG_WEIGHT, CONG_WEIGHT_RESET);
    endtask

    // Reads and writes of a three-replica namespace whose last drive is 15
    task automatic corner_third_replica();
        int drives[3] = '{5, 8, 15};
        reg_write_word(ADDR_NS_MAP + 61, map_word(drives[0], drives[1], drives[2], 3, 1));
        for (int i = 0; i < 12; i++)
            send_command(i % NUM_HOSTS, 61, i % 2);
        wait_script(200);
        drain(3000, "third replica");
        foreach (drives[i]) begin
            check_idle(ADDR_CREDIT + drives[i], $sformatf("CREDIT[%0d] after three-replica traffic", drives[i]));
            check_idle(ADDR_OUTSTANDING + drives[i], $sformatf("OUTSTANDING[%0d] after three-replica traffic",
                                                                 drives[i]));
            check_idle(ADDR_SCORE + drives[i], $sformatf("SCORE[%0d] after three-replica traffic", drives[i]));
        end
    endtask

    // Weight writes that land in a stream of completions, one per edge, on
    // the low drives that the reload visits first
    task automatic corner_weight_in_stream();
        int weights[4] = '{9, 23, 40, 16};
        reg_write_word(ADDR_NS_MAP + 62, map_word(0, 0, 0, 1, 1));
        reg_write_word(ADDR_NS_MAP + 63, map_word(1, 0, 0, 1, 1));
        credit_early = 1;
        credit_delay = 2;
        for (int round = 0; round < 4; round++) begin
            set_all_latency(4, 4);
            hold_drive[0] = 1;
            hold_drive[1] = 1;
            for (int i = 0; i < 90; i++)
                send_command(i % NUM_HOSTS, (i % 3 == 2) ? 63 : 62, 0);
            wait_script(400);
            wait_edges(20);
            hold_drive[0] = 0;
            hold_drive[1] = 0;
            wait_edges(2 * round);
            reg_write_word(ADDR_OUT_WEIGHT, weights[round]);
            drain(3000, "weight write in a completion stream");
            check_idle(ADDR_OUTSTANDING, "OUTSTANDING[0] after a weight write in a stream");
            check_idle(ADDR_SCORE, "SCORE[0] after a weight write in a stream");
            check_idle(ADDR_SCORE + 1, "SCORE[1] after a weight write in a stream");
        end
        credit_early = 0;
    endtask

    // Every tag held by a three-replica write; a map read while the command
    // path is stalled, then stale answers to the tags of a few mask groups
    task automatic corner_full_masks();
        logic [31:0] value;
        longint req_edge;
        longint ack_edge;
        realtime started;
        int stale;
        for (int h = 0; h < NUM_HOSTS; h++)
            reg_write_word(ADDR_HOST_LIMIT + h, 200);
        gen_ns.delete();
        for (int n = 2; n < 48; n += 3)
            gen_ns.push_back(n);
        gen_write_pct = 100;
        gen_rate = 100;
        set_all_latency(4, 16);
        credit_early = 1;
        credit_delay = 2;
        cpl_on = 0;
        gen_on = 1;
        for (int i = 0; i < 8000 && inflight_count < TAG_DEPTH; i++)
            @(negedge clk);
        wait_edges(60);
        if (inflight_count != TAG_DEPTH || !cmd_valid || cmd_ready)
            fail($sformatf("command path not stalled on the tag pool: %0d tags in flight", inflight_count));

        // A map access must not wait for the stall to end
        started = $realtime;
        check_idle(ADDR_NS_MAP + 2, "NS_MAP read with the command path stalled");
        if ($realtime - started > 40 * mgmt_period_ns)
            fail($sformatf("NS_MAP read with the command path stalled took %0.1f ns", $realtime - started));
        reg_write_word(ADDR_NS_MAP + 60, map_word(6, 7, 0, 2, 1));
        if ($realtime - started > 80 * mgmt_period_ns)
            fail($sformatf("NS_MAP write with the command path stalled took %0.1f ns", $realtime - started));
        gen_on = 0;
        cpl_on = 1;
        drain(16000, "full masks");
        credit_early = 0;

        // Answers to tags that are no longer in flight are all dropped
        stale = 0;
        for (int t = 752; t < 800; t++) begin
            fde_command record;
            record = last_owner[t];
            if (tag_owner[t] != null || record == null)
                continue;
            for (int r = 0; r < record.count; r++) begin
                bad_completions.push_back({8'(r), 5'(record.drives[r]), 11'(t)});
                stale++;
            end
        end
        if (stale < 100)
            fail($sformatf("only %0d stale answers for the mask groups", stale));
        for (int i = 0; i < 2000 && (bad_completions.size() > 0 || drv_cpl_valid); i++)
            @(negedge clk);
        wait_edges(20);
        check_idle(ADDR_DROPPED, "DROPPED after stale answers");
        for (int h = 0; h < NUM_HOSTS; h++)
            reg_write_word(ADDR_HOST_LIMIT + h, HOST_LIMIT_RESET);
    endtask

    // Writes whose third replica answers at the edge after replica 0 commits,
    // before its own commit. Each sample wraps to 2^24 - 1, and two of them
    // take the score of the drive past 2^23.
    task automatic corner_wrapped_latency();
        int drive;
        longint score;
        drive = 13;
        reg_write_word(ADDR_NS_MAP + 63, map_word(6, 20, drive, 3, 1));
        wrap_ns = 63;
        for (int i = 0; i < 2; i++) begin
            wrap_answers = 1;
            send_command(4 + i, 63, 1);
            wait_script(100);
            drain(1000, "wrapped latency");
        end
        wrap_ns = -1;

        // Both answers must have wrapped, or the score stays below 2^23
        score = score_of(drive_model[drive].mean, drive_model[drive].deviation, 0, out_weight_reg.cur, 0,
                         cong_weight_reg.cur);
        if (wrap_answers != 0 || drive_model[drive].hist[63] != 2 || score < (64'd1 << 23))
            fail($sformatf("early answers of drive %0d did not wrap: bin 63 holds %0d, score %0d", drive,
                           drive_model[drive].hist[63], score));
        check_idle(ADDR_MEAN + drive, "MEAN after wrapped samples");
        check_idle(ADDR_DEVIATION + drive, "DEVIATION after wrapped samples");
        check_idle(ADDR_SCORE + drive, "SCORE after wrapped samples");
        check_hist_bins(drive);
    endtask

    // Corner cases at the selector, the weight reload and the mask store
    task automatic test_corner();
        corner_wrapped_latency();
        corner_tied_scores();
        program_map();
        corner_third_replica();
        corner_weight_in_stream();
        corner_full_masks();
        use_namespaces(0, 47, 0);
        gen_write_pct = 40;
        gen_rate = 60;
        gen_on = 1;
        wait_edges(300);
        drain(4000, "corner tail");
        check_all_idle(1);
    endtask

    // Two reads held at their drives for long latencies: one in the octave
    // from 2^15, one in the last octave below 2^20
    task automatic test_long();
        int drive_a;
        int drive_b;
        drive_a = 4;
        drive_b = 9;
        reg_write_word(ADDR_NS_MAP + 60, map_word(drive_a, 0, 0, 1, 1));
        reg_write_word(ADDR_NS_MAP + 61, map_word(drive_b, 0, 0, 1, 1));
        lat_min[drive_a] = 36000;
        lat_max[drive_a] = 36000;
        lat_min[drive_b] = 560000;
        lat_max[drive_b] = 560000;
        send_command(1, 60, 0);
        send_command(2, 61, 0);
        send_command(3, 60, 0);
        wait_script(100);
        drain(600000, "long latencies");
        check_hist_bins(drive_a);
        check_hist_bins(drive_b);
        check_idle(ADDR_MEAN + drive_a, "MEAN after long latencies");
        check_idle(ADDR_DEVIATION + drive_a, "DEVIATION after long latencies");
        check_idle(ADDR_MEAN + drive_b, "MEAN after long latencies");
        check_idle(ADDR_DEVIATION + drive_b, "DEVIATION after long latencies");
        check_idle(ADDR_SCORE + drive_b, "SCORE after long latencies");
    endtask
