`timescale 1ns/1ps

module census_bank_tb;

    localparam int SEED = 1;
    localparam int ENTRIES = 512;
    localparam int RESET_EDGES = 8;
    localparam int SATURATED = 'hFFFFF;
    localparam int SUM_MAX = (1 << 22) - 1;
    localparam int FULL_SCALE = 4095;
    localparam int FULL_SCALE_FRAMES = 1024;
    localparam int RESULT_WAIT = 16;
    localparam int MISMATCH_LIMIT = 20;
    localparam int RANDOM_OPERATIONS = 100000;
    localparam longint WATCHDOG_CYCLES = 6000000;

    // The bank has no ready and holds one update's operands until its write,
    // four edges after the request, so updates are offered no closer than that.
    localparam int UPDATE_SPACING = 4;

    logic        clk = 1'b0;
    logic        reset_n = 1'b0;
    logic        clear = 1'b0;
    logic        update_valid = 1'b0;
    logic [8:0]  update_addr = '0;
    logic [11:0] update_signal = '0;
    logic [11:0] update_noise = '0;
    logic        host_request = 1'b0;
    logic [8:0]  host_addr = '0;
    logic        host_clear = 1'b0;
    wire         host_result;
    wire  [63:0] host_data;

    always #4.3475 clk = ~clk;

    plh_census_bank dut (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (1'b0),
        .clear         (clear),
        .update_valid  (update_valid),
        .update_addr   (update_addr),
        .update_signal (update_signal),
        .update_noise  (update_noise),
        .host_request  (host_request),
        .host_addr     (host_addr),
        .host_clear    (host_clear),
        .host_result   (host_result),
        .host_data     (host_data)
    );

    // reference entries
    int model_count [ENTRIES];
    int model_signal [ENTRIES];
    int model_noise [ENTRIES];

    int errors = 0;
    int errors_reported = 0;
    longint cycles = 0;
    int requests = 0;
    int results = 0;
    int updates = 0;
    int updates_saturated = 0;
    int saturations_signal = 0;
    int saturations_noise = 0;
    int saturations_count = 0;
    int clears_saturated = 0;

    function automatic logic [63:0] model_word(int addr);
        logic [19:0] count;
        logic [21:0] signal;
        logic [21:0] noise;
        count = model_count[addr];
        signal = model_signal[addr];
        noise = model_noise[addr];
        return {noise, signal, count};
    endfunction

    function automatic void model_update(int addr, int signal, int noise);
        bit signal_over;
        bit noise_over;
        bit count_full;
        updates++;
        if (model_count[addr] == SATURATED) begin
            updates_saturated++;
            return;
        end
        signal_over = model_signal[addr] + signal > SUM_MAX;
        noise_over = model_noise[addr] + noise > SUM_MAX;
        count_full = model_count[addr] + 1 == SATURATED;
        if (signal_over) saturations_signal++;
        if (noise_over) saturations_noise++;
        if (count_full) saturations_count++;
        if (signal_over || noise_over || count_full) begin
            model_count[addr] = SATURATED;
        end else begin
            model_count[addr]++;
            model_signal[addr] += signal;
            model_noise[addr] += noise;
        end
    endfunction

    function automatic void model_clear(int addr);
        if (model_count[addr] == SATURATED) clears_saturated++;
        model_count[addr] = 0;
        model_signal[addr] = 0;
        model_noise[addr] = 0;
    endfunction

    function automatic string describe(logic [63:0] word);
        return $sformatf("count 0x%05h signal %0d noise %0d", word[19:0], word[41:20], word[63:42]);
    endfunction

    function automatic void compare(string what, int addr, logic [63:0] seen, logic [63:0] expected);
        if (seen !== expected) begin
            errors++;
            $error("%s: entry %0d read %s, expected %s", what, addr, describe(seen), describe(expected));
            if (errors == MISMATCH_LIMIT) $fatal(1, "FAIL: stopped after %0d mismatches", errors);
        end
    endfunction

    function automatic void section(string summary);
        if (errors == errors_reported)
            $display("%s: pass", summary);
        else
            $display("%s: FAIL, %0d %s", summary, errors - errors_reported,
                     errors - errors_reported == 1 ? "mismatch" : "mismatches");
        errors_reported = errors;
    endfunction

    // result monitor
    always @(posedge clk) begin
        cycles++;
        if (reset_n === 1'b1) begin
            if (host_result !== 1'b0 && host_result !== 1'b1) begin
                errors++;
                $error("host_result unknown at cycle %0d", cycles);
            end
            if (host_result === 1'b1) results++;
        end
    end

    // watchdog
    initial begin
        wait (cycles >= WATCHDOG_CYCLES);
        $fatal(1, "watchdog: no end after %0d cycles", WATCHDOG_CYCLES);
    end

    // stimulus, driven at the falling edge
    task automatic idle(int edges);
        repeat (edges) @(negedge clk);
    endtask

    task automatic drive_update(int addr, int signal, int noise);
        update_valid = 1'b1;
        update_addr = addr;
        update_signal = signal;
        update_noise = noise;
    endtask

    task automatic drop_update();
        update_valid = 1'b0;
        update_addr = $urandom;
        update_signal = $urandom;
        update_noise = $urandom;
    endtask

    task automatic drive_read(int addr, bit with_clear);
        host_request = 1'b1;
        host_addr = addr;
        host_clear = with_clear;
        requests++;
    endtask

    task automatic wait_result(output logic [63:0] data);
        int waited;
        waited = 0;
        while (host_result !== 1'b1) begin
            if (waited == RESULT_WAIT) $fatal(1, "no census result %0d cycles after a read", RESULT_WAIT);
            @(negedge clk);
            waited++;
        end
        data = host_data;
    endtask

    // The bank takes the address and clear from the pins up to the clearing
    // write, one edge after the result, so they are held until then.
    task automatic release_read();
        @(negedge clk);
        host_addr = $urandom;
        host_clear = $urandom;
    endtask

    task automatic update(int addr, int signal, int noise);
        drive_update(addr, signal, noise);
        model_update(addr, signal, noise);
        @(negedge clk);
        drop_update();
        idle(UPDATE_SPACING - 1);
    endtask

    task automatic read_entry(string what, int addr, bit with_clear);
        logic [63:0] expected;
        logic [63:0] data;
        expected = model_word(addr);
        if (with_clear) model_clear(addr);
        drive_read(addr, with_clear);
        @(negedge clk);
        host_request = 1'b0;
        wait_result(data);
        compare(what, addr, data, expected);
        release_read();
    endtask

    task automatic expect_entry(string what, int addr, int count, int signal, int noise);
        logic [19:0] count_bits;
        logic [21:0] signal_bits;
        logic [21:0] noise_bits;
        count_bits = count;
        signal_bits = signal;
        noise_bits = noise;
        compare({what, " (stated value)"}, addr, model_word(addr), {noise_bits, signal_bits, count_bits});
        read_entry(what, addr, 1'b0);
    endtask

    // update and read offered at the same edge
    task automatic update_with_read(string what, int addr, int signal, int noise, int read_addr, bit with_clear);
        logic [63:0] expected;
        logic [63:0] data;
        drive_update(addr, signal, noise);
        drive_read(read_addr, with_clear);
        model_update(addr, signal, noise);
        expected = model_word(read_addr);
        if (with_clear) model_clear(read_addr);
        @(negedge clk);
        drop_update();
        host_request = 1'b0;
        wait_result(data);
        compare(what, read_addr, data, expected);
        release_read();
    endtask

    // a read with clear in service, then an update and a second read with
    // clear that wait for the engine together
    task automatic update_waits_with_read(string what, int addr, int signal, int noise);
        logic [63:0] first_expected;
        logic [63:0] second_expected;
        logic [63:0] data;
        first_expected = model_word(addr);
        model_clear(addr);
        drive_read(addr, 1'b1);
        @(negedge clk);
        host_request = 1'b0;
        @(negedge clk);

        drive_update(addr, signal, noise);
        drive_read(addr, 1'b1);
        model_update(addr, signal, noise);
        second_expected = model_word(addr);
        model_clear(addr);
        @(negedge clk);
        drop_update();
        host_request = 1'b0;

        wait_result(data);
        compare({what, ", first read"}, addr, data, first_expected);
        @(negedge clk);
        wait_result(data);
        compare({what, ", second read"}, addr, data, second_expected);
        release_read();
    endtask

    function automatic int random_energy();
        case ($urandom_range(3))
            0: return $urandom_range(15);
            1: return $urandom_range(FULL_SCALE);
            2: return $urandom_range(FULL_SCALE, 3000);
            default: return FULL_SCALE;
        endcase
    endfunction

    initial begin
        int signal_entry;
        int noise_entry;
        int count_entry;
        int noise_limit_entry;
        int signal_limit_entry;
        int signal_total;
        int noise_total;
        int signal;
        int noise;
        int addr;
        int pick;
        int saturated_entries [5];
        int random_entries [6];
        longint started;
        int started_updates;

        void'($urandom(SEED));
        for (int i = 0; i < ENTRIES; i++) begin
            model_count[i] = 0;
            model_signal[i] = 0;
            model_noise[i] = 0;
        end

        // reset, then the engine's clear of every entry
        idle(RESET_EDGES);
        reset_n = 1'b1;
        clear = 1'b1;
        idle(ENTRIES);
        clear = 1'b0;
        idle(2);
        for (int i = 0; i < ENTRIES; i++) read_entry("cleared after reset", i, 1'b0);
        section($sformatf("initialisation, %0d entries read 0", ENTRIES));

        // normal updates
        update(0, 1, 2);
        update(0, 4095, 0);
        update(511, 17, 4095);
        update(128, 0, 0);
        update(300, 2048, 1024);
        expect_entry("normal updates", 0, 2, 4096, 2);
        expect_entry("normal updates", 511, 1, 17, 4095);
        expect_entry("normal updates", 128, 1, 0, 0);
        expect_entry("normal updates", 300, 1, 2048, 1024);
        read_entry("untouched neighbour", 1, 1'b0);
        read_entry("untouched neighbour", 510, 1'b0);

        // back-to-back updates of one entry, and of two entries in turn
        signal_total = 0;
        noise_total = 0;
        for (int i = 0; i < 64; i++) begin
            signal = $urandom_range(FULL_SCALE);
            noise = $urandom_range(FULL_SCALE);
            signal_total += signal;
            noise_total += noise;
            update(42, signal, noise);
        end
        expect_entry("back-to-back updates", 42, 64, signal_total, noise_total);
        for (int i = 0; i < 64; i++) begin
            addr = i % 2 == 0 ? 43 : 43 + 256;
            update(addr, $urandom_range(FULL_SCALE), $urandom_range(FULL_SCALE));
        end
        read_entry("alternating updates", 43, 1'b0);
        read_entry("alternating updates", 43 + 256, 1'b0);
        section("normal and back-to-back updates");

        // signal sum saturation at full scale
        signal_entry = 5;
        noise_total = 0;
        for (int i = 0; i < FULL_SCALE_FRAMES; i++) begin
            noise = $urandom_range(1000);
            noise_total += noise;
            update(signal_entry, FULL_SCALE, noise);
        end
        expect_entry("full scale, last frame that fits", signal_entry, FULL_SCALE_FRAMES,
                     FULL_SCALE_FRAMES * FULL_SCALE, noise_total);
        update(signal_entry, FULL_SCALE, 7);
        expect_entry("signal sum overflow", signal_entry, SATURATED, FULL_SCALE_FRAMES * FULL_SCALE, noise_total);

        // noise sum saturation at full scale
        noise_entry = 389;
        signal_total = 0;
        for (int i = 0; i < FULL_SCALE_FRAMES; i++) begin
            signal = $urandom_range(1000);
            signal_total += signal;
            update(noise_entry, signal, FULL_SCALE);
        end
        expect_entry("full scale noise, last frame that fits", noise_entry, FULL_SCALE_FRAMES, signal_total,
                     FULL_SCALE_FRAMES * FULL_SCALE);
        update(noise_entry, 9, FULL_SCALE);
        expect_entry("noise sum overflow", noise_entry, SATURATED, signal_total, FULL_SCALE_FRAMES * FULL_SCALE);

        // sums that reach the largest value, then one more unit
        noise_limit_entry = 6;
        for (int i = 0; i < FULL_SCALE_FRAMES; i++) update(noise_limit_entry, FULL_SCALE, FULL_SCALE);
        update(noise_limit_entry, SUM_MAX - FULL_SCALE_FRAMES * FULL_SCALE, 0);
        expect_entry("signal sum at its largest value", noise_limit_entry, FULL_SCALE_FRAMES + 1, SUM_MAX,
                     FULL_SCALE_FRAMES * FULL_SCALE);
        update(noise_limit_entry, 0, SUM_MAX - FULL_SCALE_FRAMES * FULL_SCALE);
        expect_entry("both sums at their largest value", noise_limit_entry, FULL_SCALE_FRAMES + 2, SUM_MAX, SUM_MAX);
        update(noise_limit_entry, 0, 1);
        expect_entry("noise sum one over", noise_limit_entry, SATURATED, SUM_MAX, SUM_MAX);

        signal_limit_entry = 7;
        for (int i = 0; i < FULL_SCALE_FRAMES; i++) update(signal_limit_entry, FULL_SCALE, FULL_SCALE);
        update(signal_limit_entry, SUM_MAX - FULL_SCALE_FRAMES * FULL_SCALE, SUM_MAX - FULL_SCALE_FRAMES * FULL_SCALE);
        update(signal_limit_entry, 1, 0);
        expect_entry("signal sum one over", signal_limit_entry, SATURATED, SUM_MAX, SUM_MAX);
        section($sformatf("sum saturation after %0d frames at full scale", FULL_SCALE_FRAMES));

        // saturated entries stay as they are
        for (int i = 0; i < 8; i++) begin
            update(signal_entry, i % 2 == 0 ? FULL_SCALE : i, i % 2 == 0 ? FULL_SCALE : 0);
            update(noise_entry, i % 2 == 0 ? 0 : FULL_SCALE, i % 2 == 0 ? 1 : FULL_SCALE);
            update(noise_limit_entry, i, i);
        end
        expect_entry("saturated by signal, then updated", signal_entry, SATURATED, FULL_SCALE_FRAMES * FULL_SCALE,
                     noise_total);
        expect_entry("saturated by noise, then updated", noise_entry, SATURATED, signal_total,
                     FULL_SCALE_FRAMES * FULL_SCALE);
        expect_entry("saturated at the limit, then updated", noise_limit_entry, SATURATED, SUM_MAX, SUM_MAX);
        section("saturated entries unchanged by updates");

        // count saturation with small energies
        count_entry = 200;
        started = cycles;
        started_updates = updates;
        signal_total = 0;
        noise_total = 0;
        for (int i = 1; i < SATURATED; i++) begin
            signal = $urandom_range(3);
            noise = $urandom_range(3);
            signal_total += signal;
            noise_total += noise;
            update(count_entry, signal, noise);
            if (i % 65536 == 0) read_entry("count saturation, on the way", count_entry, 1'b0);
        end
        expect_entry("count one below all ones", count_entry, SATURATED - 1, signal_total, noise_total);
        update(count_entry, 3, 3);
        expect_entry("count reaches all ones", count_entry, SATURATED, signal_total, noise_total);
        update(count_entry, 1, 0);
        update(count_entry, FULL_SCALE, FULL_SCALE);
        expect_entry("count saturated, then updated", count_entry, SATURATED, signal_total, noise_total);
        read_entry("neighbour of the count entry", count_entry + 1, 1'b0);
        section($sformatf("count saturation, %0d updates in %0d cycles", updates - started_updates, cycles - started));

        // read with clear of saturated entries
        saturated_entries = '{signal_entry, noise_entry, count_entry, noise_limit_entry, signal_limit_entry};
        foreach (saturated_entries[i]) begin
            addr = saturated_entries[i];
            compare("saturated before the clear", addr, model_count[addr], SATURATED);
            read_entry("saturated entry read with clear", addr, 1'b1);
            expect_entry("after the clear", addr, 0, 0, 0);
            update(addr, 100 + i, 200 + i);
            expect_entry("first update after the clear", addr, 1, 100 + i, 200 + i);
        end
        section("read with clear of saturated entries");

        // an update waiting with a read goes first
        update_with_read("update and read with clear at one edge", 42, 11, 12, 42, 1'b1);
        expect_entry("after the read with clear", 42, 0, 0, 0);
        update(42, 1, 2);
        update_with_read("update and read at one edge", 42, 30, 40, 42, 1'b0);
        expect_entry("after the read", 42, 2, 31, 42);
        update_with_read("update and read of another entry", 42, 5, 5, 43, 1'b0);
        update_with_read("update and read with clear of another entry", 43, 5, 5, 42, 1'b1);
        expect_entry("read with clear beside an update", 42, 0, 0, 0);
        read_entry("update beside a read with clear", 43, 1'b0);
        update_waits_with_read("read with clear in service", 44, 13, 14);
        expect_entry("after both reads with clear", 44, 0, 0, 0);
        for (int i = 0; i <= FULL_SCALE_FRAMES; i++) update(45, FULL_SCALE, FULL_SCALE);
        expect_entry("saturated again", 45, SATURATED, FULL_SCALE_FRAMES * FULL_SCALE, FULL_SCALE_FRAMES * FULL_SCALE);
        update_waits_with_read("read with clear of a saturated entry in service", 45, 3, 4);
        expect_entry("after both reads with clear", 45, 0, 0, 0);
        section("updates waiting with a read go first");

        // random traffic on a few entries, saturating and clearing them
        random_entries = '{0, 1, 255, 256, 384, 511};
        for (int i = 0; i < RANDOM_OPERATIONS; i++) begin
            addr = random_entries[$urandom_range(5)];
            pick = $urandom_range(9999);
            if (pick < 7600) begin
                update(addr, random_energy(), random_energy());
                idle($urandom_range(3) == 0 ? $urandom_range(4) : 0);
            end else if (pick < 9000) begin
                read_entry("random read", addr, 1'b0);
            end else if (pick < 9002) begin
                read_entry("random read with clear", addr, 1'b1);
            end else if (pick < 9998) begin
                update_with_read("random update and read", addr, random_energy(), random_energy(),
                                 random_entries[$urandom_range(5)], 1'b0);
            end else begin
                update_waits_with_read("random update behind a read with clear", addr, random_energy(),
                                       random_energy());
            end
        end
        foreach (random_entries[i]) read_entry("after random traffic", random_entries[i], 1'b0);
        section($sformatf("random traffic, %0d operations", RANDOM_OPERATIONS));

        idle(4);
        if (results != requests) begin
            errors++;
            $error("%0d results for %0d reads", results, requests);
        end
        $display("updates %0d, to saturated entries %0d, saturations by signal %0d, by noise %0d, by count %0d",
                 updates, updates_saturated, saturations_signal, saturations_noise, saturations_count);
        $display("reads %0d, saturated entries cleared %0d", requests, clears_saturated);
        if (errors > 0) $fatal(1, "FAIL: %0d mismatches", errors);
        $display("PASS census bank: %0d updates and %0d reads checked in %0d cycles", updates, requests, cycles);
        $finish;
    end

endmodule
