module matcher
    import quagga_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [11:0] coarse,
    input  logic        triggerless,
    input  logic [9:0]  offset,
    input  logic        acc_valid,
    input  logic [11:0] acc_stamp,
    input  logic [11:0] acc_start,
    input  logic [11:0] acc_end,
    input  logic [9:0]  write_ptr,
    output logic [9:0]  head_ptr,
    output logic        read_en,
    output logic [8:0]  read_addr,
    input  logic [31:0] read_data,
    output logic        out_valid,
    output logic [31:0] out_word,
    output logic        out_end,
    output logic        out_timeout,
    input  logic        out_pop
);

    localparam int QUEUE_INDEX_BITS = $clog2(TRIGGER_FIFO_DEPTH);
    localparam int FIFO_INDEX_BITS = $clog2(MATCH_FIFO_DEPTH);
    localparam int QUEUE_COUNT_BITS = QUEUE_INDEX_BITS + 1;
    localparam int FIFO_COUNT_BITS = FIFO_INDEX_BITS + 1;

    function automatic logic negative(input logic [11:0] difference);
        return $signed(difference) < 0;
    endfunction

    // read pipeline
    logic [9:0]  head;
    logic [9:0]  cursor;
    logic [9:0]  fetch_ptr;
    logic        streaming;
    logic [9:0]  issue_addr;
    logic        issue_valid;
    logic [9:0]  data_addr;
    logic        data_valid;
    logic [31:0] data_word;

    // current accept
    logic        current_valid;
    logic        ending;
    logic        end_timeout;
    logic        aged;
    logic [11:0] current_start;
    logic [11:0] current_end;
    logic        current_wrap;
    logic [11:0] stop_base;
    logic [11:0] wait_base;
    logic [11:0] age_base;
    logic [11:0] reference;
    logic        time_passed;

    // accept queue
    logic [11:0]                 queue_age_base [TRIGGER_FIFO_DEPTH];
    logic [11:0]                 queue_start [TRIGGER_FIFO_DEPTH];
    logic [11:0]                 queue_wait_base [TRIGGER_FIFO_DEPTH];
    logic [TRIGGER_FIFO_DEPTH-1:0] queue_aged;
    logic [QUEUE_INDEX_BITS-1:0] queue_write;
    logic [QUEUE_INDEX_BITS-1:0] queue_following;
    logic [QUEUE_COUNT_BITS-1:0] queue_count;

    // output fifo
    logic [31:0]                fifo_word [MATCH_FIFO_DEPTH];
    logic [MATCH_FIFO_DEPTH-1:0] fifo_end;
    logic [MATCH_FIFO_DEPTH-1:0] fifo_timeout;
    logic [FIFO_INDEX_BITS-1:0] fifo_write;
    logic [FIFO_INDEX_BITS-1:0] fifo_read;
    logic [FIFO_COUNT_BITS-1:0]  fifo_count;

    // word in the read-data register
    logic [11:0] leading;
    logic        above_start;
    logic        below_end;
    logic        in_window;
    logic        beyond_window;
    logic        before_reference;
    logic        current_word;
    logic        at_head;
    logic        caught_up;
    logic        room;
    logic        searching;

    assign leading = data_word[26:15];
    assign above_start = leading >= current_start;
    assign below_end = leading <= current_end;
    assign in_window = current_wrap ? (above_start | below_end) : (above_start & below_end);
    // stop and retirement read only the sign of the difference, which differs from the signed
    // tests only for times 2,048 cycles apart; retained words never get that far from a window
    assign beyond_window = ~negative(leading - stop_base);
    assign before_reference = negative(leading - reference);
    assign current_word = data_valid & (data_addr == cursor);
    assign at_head = cursor == head;
    assign caught_up = cursor == write_ptr;
    assign room = fifo_count != FIFO_COUNT_BITS'(MATCH_FIFO_DEPTH);
    assign searching = current_valid & ~ending;

    // decision on the read-data register
    logic retire;
    logic advance;
    logic park;
    logic rewind;
    logic push_word;
    logic push_end;
    logic push_timeout;
    logic finish;
    logic enter_end;
    logic enter_timeout;

    always_comb begin
        retire = 1'b0;
        advance = 1'b0;
        park = 1'b0;
        rewind = 1'b0;
        push_word = 1'b0;
        push_end = 1'b0;
        push_timeout = 1'b0;
        finish = 1'b0;
        enter_end = 1'b0;
        enter_timeout = 1'b0;

        if (searching) begin
            if (aged) begin
                rewind = 1'b1;
                push_end = room;
                push_timeout = 1'b1;
                finish = room;
                enter_end = ~room;
                enter_timeout = 1'b1;
            end else if (current_word) begin
                if (at_head && before_reference) begin
                    retire = 1'b1;
                    advance = 1'b1;
                end else if (!room) begin
                    park = 1'b1;
                end else if (beyond_window) begin
                    rewind = 1'b1;
                    push_end = 1'b1;
                    finish = 1'b1;
                end else if (in_window) begin
                    push_word = 1'b1;
                    advance = 1'b1;
                end else begin
                    advance = 1'b1;
                end
            end else if (caught_up && time_passed) begin
                rewind = 1'b1;
                push_end = room;
                finish = room;
                enter_end = ~room;
            end
        end else begin
            // idle, or an end marker waiting for room; the cursor stays on the head
            if (current_valid) begin
                push_end = room;
                push_timeout = end_timeout;
                finish = room;
            end
            if (current_word) begin
                retire = before_reference;
                advance = before_reference;
                park = ~before_reference;
            end
        end
    end

    // fetch
    logic       head_available;
    logic       fetch_available;
    logic       issued_cursor;
    logic       fetch;
    logic [9:0] fetch_addr;
    logic [9:0] fetch_ptr_next;
    logic       streaming_next;

    assign head_available = head != write_ptr;
    assign fetch_available = fetch_ptr != write_ptr;
    assign issued_cursor = issue_valid & (issue_addr == cursor);

    // a rewind never coincides with a retirement, so the head register is the target
    always_comb begin
        fetch = 1'b0;
        fetch_addr = fetch_ptr;
        fetch_ptr_next = fetch_ptr;
        streaming_next = streaming;
        if (rewind) begin
            fetch = head_available;
            fetch_addr = head;
            fetch_ptr_next = head + 10'(head_available);
            streaming_next = 1'b1;
        end else if (park) begin
            fetch = ~issued_cursor;
            fetch_addr = cursor;
            fetch_ptr_next = cursor + 10'd1;
            streaming_next = 1'b0;
        end else if (streaming || advance) begin
            fetch = fetch_available;
            fetch_ptr_next = fetch_ptr + 10'(fetch_available);
            streaming_next = 1'b1;
        end
    end

    assign read_en = fetch;
    assign read_addr = fetch_addr[8:0];
    assign head_ptr = head;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
            cursor <= '0;
            fetch_ptr <= '0;
            streaming <= 1'b1;
            issue_addr <= '0;
            issue_valid <= 1'b0;
        end else begin
            head <= head + 10'(retire);
            cursor <= rewind ? head : cursor + 10'(advance);
            fetch_ptr <= fetch_ptr_next;
            streaming <= streaming_next;
            if (fetch) begin
                issue_addr <= fetch_addr;
            end
            issue_valid <= issue_valid | fetch;
        end
    end

    // read-data register, loaded from the macro output with nothing in front
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_word <= '0;
            data_addr <= '0;
            data_valid <= 1'b0;
        end else begin
            data_word <= read_data;
            data_addr <= issue_addr;
            data_valid <= issue_valid;
        end
    end

    // accept queue
    logic        queue_push;
    logic        queue_behind;
    logic [11:0] accept_age_base;
    logic [11:0] accept_wait_base;

    assign queue_push = acc_valid;
    assign queue_behind = queue_count > QUEUE_COUNT_BITS'(1);
    // entries keep the stamp and window end offset for the age and wait tests. The age base is
    // one cycle early, so that an entry's aged flag is already valid in the cycle that loads it.
    assign accept_age_base = acc_stamp + 12'(EVENT_AGE_LIMIT - 2);
    assign accept_wait_base = acc_end + 12'(DISORDER_CYCLES);

    for (genvar i = 0; i < TRIGGER_FIFO_DEPTH; i++) begin : gen_queue
        logic        entry_clk;
        logic [11:0] entry_age_base;
        logic [11:0] entry_start;
        logic [11:0] entry_wait_base;

        clock_gate u_gate (
            .clk(clk),
            .enable(queue_push && queue_write == QUEUE_INDEX_BITS'(i)),
            .scan_en(scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_age_base <= '0;
                entry_start <= '0;
                entry_wait_base <= '0;
            end else begin
                entry_age_base <= accept_age_base;
                entry_start <= acc_start;
                entry_wait_base <= accept_wait_base;
            end
        end

        assign queue_age_base[i] = entry_age_base;
        assign queue_start[i] = entry_start;
        assign queue_wait_base[i] = entry_wait_base;
    end

    // sticky aged flags, so that an accept waiting past a coarse wrap is still seen as aged
    logic [TRIGGER_FIFO_DEPTH-1:0] queue_aging;

    always_comb begin
        for (int i = 0; i < TRIGGER_FIFO_DEPTH; i++) begin
            queue_aging[i] = ~negative(coarse - queue_age_base[i]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_following <= QUEUE_INDEX_BITS'(1);
            queue_count <= '0;
            queue_aged <= '0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 1'b1;
            end
            if (finish) begin
                queue_following <= queue_following + 1'b1;
            end
            queue_count <= queue_count + QUEUE_COUNT_BITS'(queue_push) - QUEUE_COUNT_BITS'(finish);
            for (int i = 0; i < TRIGGER_FIFO_DEPTH; i++) begin
                if (queue_push && queue_write == QUEUE_INDEX_BITS'(i)) begin
                    queue_aged[i] <= 1'b0;
                end else if (queue_aging[i]) begin
                    queue_aged[i] <= 1'b1;
                end
            end
        end
    end

    // next accept, from the queue or straight from the trigger unit
    logic        load;
    logic [11:0] source_age_base;
    logic [11:0] source_start;
    logic [11:0] source_wait_base;
    logic        source_aged;

    // an accept taken straight from the trigger unit is a few cycles old, never aged
    assign load = (~current_valid | finish) & (queue_behind | acc_valid);
    assign source_age_base = queue_behind ? queue_age_base[queue_following] : accept_age_base;
    assign source_start = queue_behind ? queue_start[queue_following] : acc_start;
    assign source_wait_base = queue_behind ? queue_wait_base[queue_following] : accept_wait_base;
    assign source_aged = queue_behind & queue_aged[queue_following];

    logic current_clk;

    clock_gate u_current_gate (
        .clk(clk),
        .enable(load),
        .scan_en(scan_en),
        .gated_clk(current_clk)
    );

    always_ff @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_start <= '0;
            current_end <= '0;
            current_wrap <= 1'b0;
            stop_base <= '0;
            wait_base <= '0;
            age_base <= '0;
        end else begin
            current_start <= source_start;
            current_end <= source_wait_base - 12'(DISORDER_CYCLES);
            current_wrap <= source_start > source_wait_base - 12'(DISORDER_CYCLES);
            stop_base <= source_wait_base + 12'd1;
            wait_base <= source_wait_base;
            age_base <= source_age_base + 12'd1;
        end
    end

    // references for the next cycle
    logic [11:0] window_offset;
    logic [11:0] idle_reference;
    logic [11:0] aged_reference;
    logic        current_valid_next;
    logic        aged_next;
    logic [11:0] start_next;
    logic [11:0] wait_next;

    assign window_offset = triggerless ? 12'(SLICE_CYCLES) : {2'b00, offset};
    assign idle_reference = coarse + 12'(1 - RETIRE_MARGIN) - window_offset;

    // an aged accept retires against start + age - EVENT_AGE_LIMIT, with its own offset, because the offset in
    // force can be below that of the accepts queued behind it. In the cycle that loads an aged accept the
    // reference stays where it is, which keeps the queue's start and age base out of this sum.
    assign aged_reference = load ? reference : coarse + current_start - age_base;
    assign current_valid_next = load | (current_valid & ~finish);
    assign aged_next = load ? source_aged : (current_valid & ~finish & (aged | ~negative(coarse - age_base)));
    assign start_next = load ? source_start : current_start;
    assign wait_next = load ? source_wait_base : wait_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            ending <= 1'b0;
            end_timeout <= 1'b0;
            aged <= 1'b0;
            reference <= '0;
            time_passed <= 1'b0;
        end else begin
            current_valid <= current_valid_next;
            if (load) begin
                ending <= source_aged;
                end_timeout <= source_aged;
            end else if (finish) begin
                ending <= 1'b0;
                end_timeout <= 1'b0;
            end else if (enter_end) begin
                ending <= 1'b1;
                end_timeout <= enter_timeout;
            end
            aged <= aged_next;
            if (!current_valid_next) begin
                reference <= idle_reference;
            end else if (aged_next) begin
                reference <= aged_reference;
            end else begin
                reference <= start_next;
            end
            time_passed <= ~negative(coarse - wait_next);
        end
    end

    // output fifo
    logic fifo_push;
    logic fifo_pop;

    assign fifo_push = push_word | push_end;
    assign fifo_pop = out_pop & out_valid;

    for (genvar i = 0; i < MATCH_FIFO_DEPTH; i++) begin : gen_fifo
        logic        entry_clk;
        logic [31:0] entry_word;
        logic        entry_end;
        logic        entry_timeout;

        clock_gate u_gate (
            .clk(clk),
            .enable(fifo_push && fifo_write == FIFO_INDEX_BITS'(i)),
            .scan_en(scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_word <= '0;
                entry_end <= 1'b0;
                entry_timeout <= 1'b0;
            end else begin
                entry_word <= data_word;
                entry_end <= push_end;
                entry_timeout <= push_timeout;
            end
        end

        assign fifo_word[i] = entry_word;
        assign fifo_end[i] = entry_end;
        assign fifo_timeout[i] = entry_timeout;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write <= '0;
            fifo_read <= '0;
            fifo_count <= '0;
        end else begin
            if (fifo_push) begin
                fifo_write <= fifo_write + 1'b1;
            end
            if (fifo_pop) begin
                fifo_read <= fifo_read + 1'b1;
            end
            fifo_count <= fifo_count + FIFO_COUNT_BITS'(fifo_push) - FIFO_COUNT_BITS'(fifo_pop);
        end
    end

    assign out_valid = fifo_count != '0;
    assign out_word = fifo_word[fifo_read];
    assign out_end = fifo_end[fifo_read];
    assign out_timeout = fifo_timeout[fifo_read];

    // invariants
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(acc_valid && queue_count == QUEUE_COUNT_BITS'(TRIGGER_FIFO_DEPTH) && !finish))
                else $error("accept queue overflow");
            assert (current_valid == (queue_count != '0))
                else $error("current accept and queue disagree");
            assert (searching || cursor == head)
                else $error("cursor left the head outside a search");
            assert (!(rewind && retire))
                else $error("rewind during a retirement");
        end
    end

endmodule
