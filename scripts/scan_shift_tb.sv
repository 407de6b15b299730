`timescale 1ns/1ps

module scan_shift_tb;
    localparam int CHAINS = 8;
    localparam real HALF_PERIOD = 25.0;

    logic clk_core = 1'b0;
    logic clk_bx = 1'b0;
    logic clk_ro = 1'b0;
    logic pclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;

    wire [15:0] ro_data;
    wire        ro_valid;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire [CHAINS-1:0] scan_out;

    // every reset held released, so only scan data moves the flops
    quagga_tdc dut (
        .clk_core(clk_core),
        .clk_bx(clk_bx),
        .clk_ro(clk_ro),
        .pclk(pclk),
        .rst_core_n(1'b1),
        .rst_ro_n(1'b1),
        .presetn(1'b1),
        .hit_lead(32'd0),
        .hit_lead_fine(160'd0),
        .hit_trail(32'd0),
        .hit_trail_fine(160'd0),
        .ro_data(ro_data),
        .ro_valid(ro_valid),
        .ro_ready(1'b0),
        .trg_l1a(1'b0),
        .trg_bcr(1'b0),
        .trg_ecr(1'b0),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_paddr(12'd0),
        .apb_pwdata(32'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // chains under test
    logic [CHAINS-1:0] selected = '1;
    integer flop_count = 0;
    initial begin
        void'($value$plusargs("chains=%h", selected));
        void'($value$plusargs("flops=%d", flop_count));
    end

    function automatic string clock_name(input integer chain);
        case (chain)
            5: return "clk_bx";
            6: return "clk_ro";
            7: return "pclk";
            default: return "clk_core";
        endcase
    endfunction

    // shift clocks, 20 MHz each, running only where a selected chain needs them
    always #HALF_PERIOD if (|selected[4:0]) clk_core = ~clk_core;
    always #HALF_PERIOD if (selected[5]) clk_bx = ~clk_bx;
    always #HALF_PERIOD if (selected[6]) clk_ro = ~clk_ro;
    always #HALF_PERIOD if (selected[7]) pclk = ~pclk;

    task automatic fall(input integer chain);
        case (chain)
            5: @(negedge clk_bx);
            6: @(negedge clk_ro);
            7: @(negedge pclk);
            default: @(negedge clk_core);
        endcase
    endtask

    // pseudo-random pattern, x^31 + x^28 + 1
    function automatic logic [30:0] advance(input logic [30:0] state);
        return {state[29:0], state[30] ^ state[27]};
    endfunction

    logic [CHAINS-1:0] failed = '0;
    logic [CHAINS-1:0] finished = '0;
    integer measured [CHAINS];

    task automatic report(input integer chain, input string message);
        $display("SCAN SHIFT FAIL: chain %0d (%s): %s", chain, clock_name(chain), message);
        failed[chain] = 1'b1;
    endtask

    // scan_out is sampled on each falling edge before scan_in changes, so a chain of n flops shows at sample k
    // the bit that was driven at sample k - n
    task automatic shift_chain(input integer chain);
        integer traced;
        integer inverted;
        integer limit;
        integer length;
        integer cycle;
        integer pattern;
        integer errors;
        integer first_error;
        logic expected;
        logic seen;
        logic [30:0] sent;
        logic [30:0] compared;

        traced = 0;
        inverted = 0;
        void'($value$plusargs($sformatf("traced%0d=%%d", chain), traced));
        void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted));
        limit = traced > 0 ? 2 * traced + 64 : flop_count + 64;

        // zero level
        repeat (limit) begin
            fall(chain);
            scan_in[chain] = 1'b0;
        end

        // one level, whose first bit out gives the length
        length = -1;
        for (cycle = 0; cycle < limit && length < 0 && !failed[chain]; cycle++) begin
            fall(chain);
            seen = scan_out[chain] ^ inverted[0];
            if (seen === 1'b1) begin
                length = cycle;
            end else if (seen !== 1'b0) begin
                report(chain, $sformatf("scan_out is %b in cycle %0d of the one level, after %0d cycles of zeros",
                                        scan_out[chain], cycle, limit));
            end else begin
                scan_in[chain] = 1'b1;
            end
        end
        if (failed[chain]) begin
            return;
        end
        if (length < 0) begin
            report(chain, $sformatf("the chain never delivers, scan_out kept its zero level through %0d cycles of ones", limit));
            return;
        end
        measured[chain] = length;
        if (length != traced) begin
            report(chain, $sformatf("the one level reached scan_out after %0d cycles, but the netlist traces %0d flops from scan_in[%0d] to scan_out[%0d]",
                                    length, traced, chain, chain));
        end

        // pattern behind the one level, then zeros until its last bit is out
        pattern = length < 64 ? 64 : length;
        sent = 31'h1234567 + 31'(chain) * 31'h9e3779b;
        compared = sent;
        errors = 0;
        first_error = -1;
        for (cycle = length; cycle < 2 * length + pattern; cycle++) begin
            if (cycle > length) begin
                fall(chain);
                if (cycle < 2 * length) begin
                    expected = 1'b1;
                end else begin
                    expected = compared[30];
                    compared = advance(compared);
                end
                seen = scan_out[chain] ^ inverted[0];
                if (seen !== expected) begin
                    errors++;
                    if (first_error < 0) begin
                        first_error = cycle;
                        $display("chain %0d: cycle %0d expected %b, scan_out %b", chain, cycle, expected ^ inverted[0],
                                 scan_out[chain]);
                    end
                end
            end
            if (cycle < length + pattern) begin
                scan_in[chain] = sent[30];
                sent = advance(sent);
            end else begin
                scan_in[chain] = 1'b0;
            end
        end
        if (errors > 0) begin
            report(chain, $sformatf("%0d of %0d bits out differ from the bits shifted in, the first %0d cycles after the one level reached scan_out",
                                    errors, length + pattern - 1, first_error - length));
        end
    endtask

    for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
        initial begin
            #1;
            if (selected[chain]) begin
                shift_chain(chain);
                if (!failed[chain]) begin
                    $display("chain %0d (%s): %0d flops, zero and one levels and a %0d-bit pattern shifted through",
                             chain, clock_name(chain), measured[chain], measured[chain] < 64 ? 64 : measured[chain]);
                end
            end
            finished[chain] = 1'b1;
        end
    end

    initial begin
        wait (&finished);
        if (|failed) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains failed", $countones(failed), $countones(selected));
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains in %0.1f us of shifting", $countones(selected), $realtime / 1000.0);
        $finish;
    end
endmodule
