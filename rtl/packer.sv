module packer
    import quagga_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         acc_valid,
    input  logic [15:0]  acc_event,
    input  logic [11:0]  acc_bunch,
    input  logic [11:0]  acc_stamp,
    output logic         queue_full,
    input  logic [3:0]   m_valid,
    input  logic [127:0] m_word,
    input  logic [3:0]   m_end,
    input  logic [3:0]   m_timeout,
    output logic [3:0]   m_pop,
    input  logic         hits_dropped,
    input  logic         edges_lost,
    input  logic         accept_dropped,
    output logic         dr_write,
    output logic [31:0]  dr_data,
    input  logic         dr_full,
    input  logic         dr_hold,
    output logic         frame_dropped,
    output logic         event_timed_out
);

    localparam int QUEUE_BITS = $clog2(TRIGGER_FIFO_DEPTH);
    localparam int COUNT_BITS = QUEUE_BITS + 1;

    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_MERGE = 2'd1;
    localparam logic [1:0] STATE_TRAILER = 2'd2;

    function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] start);
        logic [3:0] upper;
        upper = request & (4'hF << start);
        if (upper != 4'd0) begin
            return upper & (~upper + 4'd1);
        end
        return request & (~request + 4'd1);
    endfunction

    function automatic logic [1:0] encode(input logic [3:0] onehot);
        encode = '0;
        for (int index = 0; index < 4; index++) begin
            encode |= onehot[index] ? 2'(index) : 2'd0;
        end
    endfunction

    logic [1:0]            state;
    logic [COUNT_BITS-1:0] queue_count;
    logic [QUEUE_BITS-1:0] write_pointer;
    logic [QUEUE_BITS-1:0] read_pointer;
    logic                  queue_empty;
    logic                  queue_pop;

    // accept queue
    // an entry stays queued until its trailer is done, so this queue is never emptier than a matcher's own
    logic [TRIGGER_FIFO_DEPTH-1:0][39:0] entries;

    for (genvar index = 0; index < TRIGGER_FIFO_DEPTH; index++) begin : gen_entry
        logic        load;
        logic        entry_clk;
        logic [39:0] value;

        assign load = acc_valid & (write_pointer == QUEUE_BITS'(index));

        clock_gate u_gate (
            .clk(clk),
            .enable(load),
            .scan_en(scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= {acc_event, acc_bunch, acc_stamp};
            end
        end

        assign entries[index] = value;
    end

    assign queue_empty = (queue_count == '0);

    // the accept in acc_valid is counted, since it enters the queue at the next edge
    assign queue_full = (queue_count == COUNT_BITS'(TRIGGER_FIFO_DEPTH))
                      | (acc_valid & (queue_count == COUNT_BITS'(TRIGGER_FIFO_DEPTH - 1)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            if (acc_valid) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (queue_pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (acc_valid & ~queue_pop) begin
                queue_count <= queue_count + 1'b1;
            end else if (queue_pop & ~acc_valid) begin
                queue_count <= queue_count - 1'b1;
            end
        end
    end

    // head of the frame
    // with the queue empty the header is taken straight from the trigger unit, one edge after acc_valid
    logic [15:0] head_event;
    logic [11:0] head_bunch;
    logic [11:0] head_stamp;

    assign {head_event, head_bunch, head_stamp} = queue_empty ? {acc_event, acc_bunch, acc_stamp}
                                                              : entries[read_pointer];

    // frame state
    logic        dropping;
    logic [3:0]  ended;
    logic        timed_out;
    logic [10:0] hit_count;
    logic [1:0]  turn;
    logic [4:1]  sticky;

    logic        frame_start;
    logic        header_write;
    logic [3:0]  eligible;
    logic [3:0]  grant;
    logic        grant_end;
    logic        hit_pass;
    logic        hit_write;
    logic [3:0]  ended_next;
    logic        frame_done;
    logic        trailer_write;
    logic        discard;
    logic [31:0] hit_word;

    assign discard = dropping | dr_hold;
    assign frame_start = (state == STATE_IDLE) & (~queue_empty | acc_valid) & (dr_hold | ~dr_full);
    assign header_write = frame_start & ~dr_hold;

    assign eligible = (state == STATE_MERGE) ? (m_valid & ~ended) : 4'd0;
    assign grant = round_robin(eligible, turn);
    assign grant_end = |(grant & m_end);
    assign hit_pass = (grant != 4'd0) & ~grant_end;
    assign hit_write = hit_pass & ~discard & ~dr_full;
    assign m_pop = (grant_end | (hit_pass & (discard | ~dr_full))) ? grant : 4'd0;
    assign ended_next = ended | (grant_end ? grant : 4'd0);

    assign frame_done = (state == STATE_TRAILER) & (discard | ~dr_full);
    assign trailer_write = frame_done & ~discard;
    assign queue_pop = frame_done;

    assign frame_dropped = frame_done & discard;
    assign event_timed_out = frame_done & timed_out;

    always_comb begin
        hit_word = '0;
        for (int index = 0; index < 4; index++) begin
            hit_word |= grant[index] ? m_word[32*index+:32] : 32'd0;
        end
    end

    // frame registers change only in a frame or at its start
    logic frame_clk;

    clock_gate u_gate_frame (
        .clk(clk),
        .enable((state != STATE_IDLE) | frame_start),
        .scan_en(scan_en),
        .gated_clk(frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            dropping <= 1'b0;
            ended <= '0;
            timed_out <= 1'b0;
            hit_count <= '0;
            turn <= '0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (frame_start) begin
                        state <= STATE_MERGE;
                        dropping <= dr_hold;
                        ended <= '0;
                        timed_out <= 1'b0;
                        hit_count <= '0;
                    end
                end
                STATE_MERGE: begin
                    if (dr_hold) begin
                        dropping <= 1'b1;
                    end
                    if (m_pop != 4'd0) begin
                        turn <= encode(grant) + 1'b1;
                    end
                    if (grant_end) begin
                        ended <= ended_next;
                        timed_out <= timed_out | (|(grant & m_timeout));
                    end
                    if (hit_write & (hit_count != 11'h7FF)) begin
                        hit_count <= hit_count + 1'b1;
                    end
                    if (ended_next == 4'hF) begin
                        state <= STATE_TRAILER;
                    end
                end
                default: begin
                    if (frame_done) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // sticky error bits
    // an error seen at the edge of the trailer that clears them goes into the next trailer
    logic [4:1] error_now;

    assign error_now = {frame_dropped, accept_dropped, edges_lost, hits_dropped};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= '0;
        end else if (trailer_write) begin
            sticky <= error_now;
        end else begin
            sticky <= sticky | error_now;
        end
    end

    // derandomizer word
    assign dr_write = header_write | hit_write | trailer_write;

    always_comb begin
        case (state)
            STATE_IDLE: dr_data = {head_event, head_bunch, HEADER_CODE};
            STATE_MERGE: dr_data = hit_word;
            default: dr_data = {head_stamp, sticky, timed_out, hit_count, TRAILER_CODE};
        endcase
    end

    // checks
    always_ff @(posedge clk) begin
        if (acc_valid) begin
            assert (queue_count != COUNT_BITS'(TRIGGER_FIFO_DEPTH));
        end
        if (dr_write) begin
            assert (!dr_full);
        end
    end

endmodule
