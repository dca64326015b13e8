// CLTU framers
module cltu_search (
    input             clk,
    input             rst_n,
    input             test_mode,
    input      [1:0]  cmd_phase,
    input             sym_valid,
    input      [2:0]  sym_user,
    input             sym_bit,
    input             inject_enable,
    input      [2:0]  inject_user,
    input             inject_write,
    input      [15:0] inject_data,
    input      [2:0]  job_user,
    input             serve,
    input             job_pass,
    input             job_full,
    output reg        inject_busy,
    output     [7:0]  found,
    output     [7:0]  in_cltu,
    output     [7:0]  evt_overflow,
    output     [7:0]  pending,
    output     [7:0]  waiting,
    output     [7:0]  held_valid,
    output     [7:0]  held_first,
    output     [7:0]  truncated,
    output     [55:0] job_record,
    output     [6:0]  job_record_syndrome,
    output     [6:0]  job_block_syndrome
);

    reg  [16:0]  inject_queue;
    wire [447:0] record_bus;
    wire [55:0]  record_syndrome_bus;
    wire [55:0]  block_syndrome_bus;

    // Two or more of four bits set
    function several;
        input [3:0] bits;
        begin
            several = (bits[0] & bits[1]) | (bits[2] & bits[3]) | ((bits[0] | bits[1]) & (bits[2] | bits[3]));
        end
    endfunction

    // At most one of 16 bits set
    function at_most_one;
        input [15:0] bits;
        reg [3:0] any;
        reg [3:0] many;
        integer nibble;
        begin
            for (nibble = 0; nibble < 4; nibble = nibble + 1) begin
                any[nibble] = |bits[nibble * 4 +: 4];
                many[nibble] = several(bits[nibble * 4 +: 4]);
            end
            at_most_one = ~(|many | several(any));
        end
    endfunction

    // Queue injected symbols. The register bank passes a write only while
    // the queue is empty.
    wire symbol_slot = cmd_phase == 2'd0;
    wire inject_shift = inject_busy & symbol_slot;
    wire [16:0] inject_queue_next = inject_write ? {inject_data, 1'b1} : inject_shift ? {inject_queue[15:0], 1'b0} : inject_queue;

    // A marker bit follows the word through the queue and reaches the head
    // once all 16 symbols have left.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_queue <= 17'd0;
            inject_busy <= 1'b0;
        end else begin
            inject_queue <= inject_queue_next;
            inject_busy <= |inject_queue_next[15:0];
        end
    end

    genvar user;
    generate
        for (user = 0; user < 8; user = user + 1) begin : framer
            reg  [55:0] shift;
            reg  [55:0] record;
            reg  [6:0]  record_syndrome;
            reg         record_first;
            reg  [6:0]  syndrome;
            reg  [5:0]  count;
            reg         in_block;
            reg         wait_ring;
            reg         cut;
            reg         has_record;
            reg         job_due;
            reg         inverted;
            reg         start_found;
            reg         overflow;
            wire        shift_clock;
            wire        record_clock;

            // Route the decision or the injected symbol
            wire injected = inject_enable & (inject_user == user);
            wire symbol = injected ? inject_shift : sym_valid & (sym_user == user);
            wire raw_bit = injected ? inject_queue[16] : sym_bit;
            wire data_bit = raw_bit ^ (inverted & in_block);

            // Compare the window in both polarities
            wire searching = ~in_block & ~wait_ring;
            wire [15:0] distance = shift[15:0] ^ 16'hEB90;
            wire upright = at_most_one(distance);
            wire inverse = at_most_one(~distance);
            wire match = searching & count[4] & (upright | inverse);

            // Codeblock position
            wire info_phase = ~(count[5] & count[4] & count[3]);
            wire filler = &count;
            wire shift_enable = symbol & (searching | (in_block & info_phase));

            // Divide by g(x), parity bits complemented
            wire [6:0] syndrome_base = (count == 6'd0) ? 7'd0 : syndrome;
            wire feedback = syndrome_base[6];
            wire syndrome_in = data_bit ^ ~info_phase;
            wire [6:0] syndrome_next = {syndrome_base[5:0], syndrome_in} ^ {feedback, 3'b000, feedback, 1'b0, feedback};

            // Job outcome
            wire served = serve & (job_user == user);
            wire keep = has_record & job_full;
            wire load = served & ~wait_ring & job_pass & ~keep;

            clock_gate shift_gate (
                .clk     (clk),
                .enable  (shift_enable),
                .test_en (test_mode),
                .gclk    (shift_clock)
            );

            clock_gate record_gate (
                .clk     (clk),
                .enable  (load),
                .test_en (test_mode),
                .gclk    (record_clock)
            );

            // Shift symbols into the window and codeblock
            always @(posedge shift_clock or negedge rst_n) begin
                if (!rst_n)
                    shift <= 56'd0;
                else
                    shift <= {shift[54:0], data_bit};
            end

            // Hold the newest record
            always @(posedge record_clock or negedge rst_n) begin
                if (!rst_n) begin
                    record <= 56'd0;
                    record_syndrome <= 7'd0;
                    record_first <= 1'b0;
                end else begin
                    record <= shift;
                    record_syndrome <= syndrome;
                    record_first <= ~has_record;
                end
            end

            // Symbols come with cmd_phase 0, matches with 1 and jobs are served
            // with 3, so none of the updates below fall on the same edge.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    syndrome <= 7'd0;
                    count <= 6'd0;
                    in_block <= 1'b0;
                    wait_ring <= 1'b0;
                    cut <= 1'b0;
                    has_record <= 1'b0;
                    job_due <= 1'b0;
                    inverted <= 1'b0;
                    start_found <= 1'b0;
                    overflow <= 1'b0;
                end else begin
                    start_found <= match;
                    overflow <= served & ~wait_ring & keep & job_pass;

                    // Take a symbol
                    if (symbol & in_block & ~filler)
                        syndrome <= syndrome_next;

                    if (symbol & (in_block | (searching & ~count[4])))
                        count <= count + 6'd1;

                    if (symbol & in_block & filler)
                        job_due <= 1'b1;

                    // Enter the CLTU
                    if (match) begin
                        in_block <= 1'b1;
                        inverted <= inverse;
                        count <= 6'd0;
                        has_record <= 1'b0;
                    end

                    // Apply the ring's answer
                    if (served) begin
                        job_due <= 1'b0;
                        if (wait_ring) begin
                            wait_ring <= 1'b0;
                        end else if (keep) begin
                            in_block <= 1'b0;
                            wait_ring <= 1'b1;
                            cut <= job_pass;
                        end else if (job_pass) begin
                            has_record <= 1'b1;
                        end else begin
                            in_block <= 1'b0;
                        end
                    end
                end
            end

            assign found[user] = start_found;
            assign in_cltu[user] = in_block;
            assign evt_overflow[user] = overflow;
            assign pending[user] = job_due;
            assign waiting[user] = wait_ring;
            assign held_valid[user] = has_record;
            assign held_first[user] = record_first;
            assign truncated[user] = cut;
            assign record_bus[user * 56 +: 56] = record;
            assign record_syndrome_bus[user * 7 +: 7] = record_syndrome;
            assign block_syndrome_bus[user * 7 +: 7] = syndrome;
        end
    endgenerate

    // Present the served user's record
    assign job_record = record_bus[job_user * 56 +: 56];
    assign job_record_syndrome = record_syndrome_bus[job_user * 7 +: 7];
    assign job_block_syndrome = block_syndrome_bus[job_user * 7 +: 7];

endmodule
