module quagga_tdc #(
    parameter int EDGE_FIFO_DEPTH = 4
) (
    input  logic         clk_core,
    input  logic         clk_bx,
    input  logic         clk_ro,
    input  logic         pclk,
    input  logic         rst_core_n,
    input  logic         rst_ro_n,
    input  logic         presetn,
    input  logic [31:0]  hit_lead,
    input  logic [159:0] hit_lead_fine,
    input  logic [31:0]  hit_trail,
    input  logic [159:0] hit_trail_fine,
    input  logic         trg_l1a,
    input  logic         trg_bcr,
    input  logic         trg_ecr,
    output logic [15:0]  ro_data,
    output logic         ro_valid,
    input  logic         ro_ready,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // chains are stitched after the floorplan
    assign scan_out = '0;

    // reset synchronizers
    logic core_rst_n;
    logic bx_rst_n;
    logic ro_rst_n;
    logic apb_rst_n;

    reset_sync u_reset_core (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .scan_mode(scan_mode),
        .rst_out_n(core_rst_n)
    );

    reset_sync u_reset_bx (
        .clk(clk_bx),
        .rst_in_n(rst_core_n),
        .scan_mode(scan_mode),
        .rst_out_n(bx_rst_n)
    );

    reset_sync u_reset_ro (
        .clk(clk_ro),
        .rst_in_n(rst_ro_n),
        .scan_mode(scan_mode),
        .rst_out_n(ro_rst_n)
    );

    reset_sync u_reset_apb (
        .clk(pclk),
        .rst_in_n(presetn),
        .scan_mode(scan_mode),
        .rst_out_n(apb_rst_n)
    );

    // configuration
    logic        triggerless;
    logic [9:0]  offset;
    logic [7:0]  width;
    logic [31:0] channel_mask;

    // coarse copies, one per quarter of the south band
    logic [3:0][11:0] coarse;

    // channel capture
    // channel c sits at strip position 4 * (c % 8) + c / 8, which lies in quarter (c % 8) / 2
    logic [31:0]  rec_valid;
    logic [799:0] rec_data;
    logic [31:0]  rec_pop;
    logic [63:0]  edges_lost;

    for (genvar c = 0; c < 32; c++) begin : gen_channel
        channel_capture #(
            .DEPTH(EDGE_FIFO_DEPTH)
        ) u_capture (
            .clk(clk_core),
            .rst_n(core_rst_n),
            .scan_en(scan_en),
            .enable(channel_mask[c]),
            .lead(hit_lead[c]),
            .lead_fine(hit_lead_fine[5*c+:5]),
            .trail(hit_trail[c]),
            .trail_fine(hit_trail_fine[5*c+:5]),
            .coarse(coarse[(c%8)/2]),
            .rec_valid(rec_valid[c]),
            .rec_data(rec_data[25*c+:25]),
            .rec_pop(rec_pop[c]),
            .edges_lost(edges_lost[2*c+:2])
        );
    end

    // trigger
    logic        queue_full;
    logic        acc_valid;
    logic [11:0] acc_stamp;
    logic [11:0] acc_start;
    logic [11:0] acc_end;
    logic [15:0] acc_event;
    logic [11:0] acc_bunch;
    logic        accept_taken;
    logic        accept_dropped;

    trigger_unit u_trigger (
        .clk_bx(clk_bx),
        .rst_bx_n(bx_rst_n),
        .clk_core(clk_core),
        .rst_core_n(core_rst_n),
        .trg_l1a(trg_l1a),
        .trg_bcr(trg_bcr),
        .trg_ecr(trg_ecr),
        .triggerless(triggerless),
        .offset(offset),
        .width(width),
        .coarse(coarse[0]),
        .queue_full(queue_full),
        .acc_valid(acc_valid),
        .acc_stamp(acc_stamp),
        .acc_start(acc_start),
        .acc_end(acc_end),
        .acc_event(acc_event),
        .acc_bunch(acc_bunch),
        .accept_taken(accept_taken),
        .accept_dropped(accept_dropped)
    );

    // groups
    logic [3:0]   hit_dropped;
    logic [3:0]   m_valid;
    logic [127:0] m_word;
    logic [3:0]   m_end;
    logic [3:0]   m_timeout;
    logic [3:0]   m_pop;

    for (genvar g = 0; g < 4; g++) begin : gen_group
        logic        hit_valid;
        logic [31:0] hit_word;
        logic [9:0]  write_ptr;
        logic [9:0]  head_ptr;
        logic        read_en;
        logic [8:0]  read_addr;
        logic [31:0] read_data;

        coarse_counter u_coarse (
            .clk(clk_core),
            .rst_n(core_rst_n),
            .count(coarse[g])
        );

        pairing_unit #(
            .GROUP(g)
        ) u_pairing (
            .clk(clk_core),
            .rst_n(core_rst_n),
            .scan_en(scan_en),
            .coarse(coarse[g]),
            .rec_valid(rec_valid[8*g+:8]),
            .rec_data(rec_data[200*g+:200]),
            .rec_pop(rec_pop[8*g+:8]),
            .hit_valid(hit_valid),
            .hit_word(hit_word)
        );

        l1_buffer u_l1_bank (
            .clk(clk_core),
            .rst_n(core_rst_n),
            .coarse(coarse[g]),
            .hit_valid(hit_valid),
            .hit_word(hit_word),
            .hit_dropped(hit_dropped[g]),
            .write_ptr(write_ptr),
            .head_ptr(head_ptr),
            .read_en(read_en),
            .read_addr(read_addr),
            .read_data(read_data)
        );

        matcher u_matcher (
            .clk(clk_core),
            .rst_n(core_rst_n),
            .scan_en(scan_en),
            .coarse(coarse[g]),
            .triggerless(triggerless),
            .offset(offset),
            .acc_valid(acc_valid),
            .acc_stamp(acc_stamp),
            .acc_start(acc_start),
            .acc_end(acc_end),
            .write_ptr(write_ptr),
            .head_ptr(head_ptr),
            .read_en(read_en),
            .read_addr(read_addr),
            .read_data(read_data),
            .out_valid(m_valid[g]),
            .out_word(m_word[32*g+:32]),
            .out_end(m_end[g]),
            .out_timeout(m_timeout[g]),
            .out_pop(m_pop[g])
        );
    end

    // loss pulses for the counters
    // the 64 edge-loss bits are registered and summed over two more stages, which only delays the counter
    logic [63:0] edges_lost_q;
    logic [19:0] edges_lost_partial;
    logic [6:0]  edges_lost_sum;
    logic [2:0]  hits_dropped_sum;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            edges_lost_q <= '0;
        end else begin
            edges_lost_q <= edges_lost;
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            edges_lost_partial <= '0;
        end else begin
            for (int quarter = 0; quarter < 4; quarter++) begin
                edges_lost_partial[5*quarter+:5] <= count_pairs(edges_lost_q[16*quarter+:16]);
            end
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            edges_lost_sum <= '0;
        end else begin
            edges_lost_sum <= {2'd0, edges_lost_partial[4:0]} + {2'd0, edges_lost_partial[9:5]}
                            + {2'd0, edges_lost_partial[14:10]} + {2'd0, edges_lost_partial[19:15]};
        end
    end

    always_comb begin
        hits_dropped_sum = '0;
        for (int g = 0; g < 4; g++) begin
            hits_dropped_sum += {2'd0, hit_dropped[g]};
        end
    end

    // packer
    logic        dr_write;
    logic [31:0] dr_data;
    logic        dr_full;
    logic        dr_hold;
    logic        frame_dropped;
    logic        event_timed_out;

    packer u_packer (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .acc_valid(acc_valid),
        .acc_event(acc_event),
        .acc_bunch(acc_bunch),
        .acc_stamp(acc_stamp),
        .queue_full(queue_full),
        .m_valid(m_valid),
        .m_word(m_word),
        .m_end(m_end),
        .m_timeout(m_timeout),
        .m_pop(m_pop),
        .hits_dropped(|hit_dropped),
        .edges_lost(|edges_lost_q),
        .accept_dropped(accept_dropped),
        .dr_write(dr_write),
        .dr_data(dr_data),
        .dr_full(dr_full),
        .dr_hold(dr_hold),
        .frame_dropped(frame_dropped),
        .event_timed_out(event_timed_out)
    );

    // derandomizer and readout
    // the derandomizer takes the raw resets and synchronizes their AND itself
    logic        read_avail;
    logic        read_take;
    logic [31:0] read_data;
    logic        ro_hold;

    derandomizer u_derandomizer (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .clk_ro(clk_ro),
        .rst_ro_n(rst_ro_n),
        .scan_mode(scan_mode),
        .write(dr_write),
        .write_data(dr_data),
        .full(dr_full),
        .hold_core(dr_hold),
        .read_take(read_take),
        .read_avail(read_avail),
        .read_data(read_data),
        .hold_ro(ro_hold)
    );

    readout u_readout (
        .clk(clk_ro),
        .rst_n(ro_rst_n),
        .read_avail(read_avail),
        .read_take(read_take),
        .read_data(read_data),
        .hold(ro_hold),
        .ro_data(ro_data),
        .ro_valid(ro_valid),
        .ro_ready(ro_ready)
    );

    // registers
    apb_regs u_apb (
        .pclk(pclk),
        .presetn(apb_rst_n),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .clk_core(clk_core),
        .rst_core_n(core_rst_n),
        .scan_en(scan_en),
        .triggerless(triggerless),
        .offset(offset),
        .width(width),
        .channel_mask(channel_mask),
        .accept_taken(accept_taken),
        .accept_dropped(accept_dropped),
        .edges_lost(edges_lost_sum),
        .hits_dropped(hits_dropped_sum),
        .event_timed_out(event_timed_out),
        .frame_dropped(frame_dropped)
    );

    function automatic logic [4:0] count_pairs(input logic [15:0] pairs);
        logic [4:0] total;
        total = '0;
        for (int channel = 0; channel < 8; channel++) begin
            total += {3'd0, pairs[2*channel+:2]};
        end
        return total;
    endfunction

endmodule
