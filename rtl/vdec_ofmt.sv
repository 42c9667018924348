module vdec_ofmt (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         fs_valid,
    output logic         fs_ready,
    input  logic [63:0]  fs_data,
    input  logic         fs_last,
    input  logic [4:0]   fs_beats,
    input  logic         fs_field_end,

    output logic         pix_valid,
    input  logic         pix_ready,
    output logic         pix_last,
    output logic [127:0] pix_data,

    output logic [4:0]   sts_pix_beats,
    output logic         sts_field_toggle,
    output logic         idle
);

    // three ring entries and the output register hold four beats
    localparam int RING = 3;

    logic [127:0] ring_data [RING];
    logic         ring_last [RING];
    logic [4:0]   ring_length [RING];
    logic         ring_field_end [RING];

    logic [1:0]   write_index;
    logic [1:0]   read_index;
    logic [1:0]   count;
    logic [1:0]   count_next;
    logic         high_half;
    logic         push;
    logic         beat_done;
    logic         load;
    logic         pop;
    logic         pix_field_end;

    assign push = fs_valid & fs_ready;
    assign beat_done = push & high_half;
    assign fs_ready = (count != 2'(RING));

    // The output register loads only while it is empty, so pix_ready reaches pix_valid alone and not
    // the load of pix_data. This sends at most one beat in two cycles, which costs no throughput
    // because each beat is packed from two fs words that arrive at most one a cycle.
    assign pop = pix_valid & pix_ready;
    assign load = (count != 2'd0) & ~pix_valid;
    assign count_next = count + {1'b0, beat_done} - {1'b0, load};

    // packing, low word first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < RING; i++) begin
                ring_data[i] <= '0;
                ring_last[i] <= 1'b0;
                ring_length[i] <= '0;
                ring_field_end[i] <= 1'b0;
            end
        end else begin
            for (int i = 0; i < RING; i++) begin
                if (push && (write_index == 2'(i))) begin
                    if (high_half) begin
                        ring_data[i][127:64] <= fs_data;
                        ring_last[i] <= fs_last;
                    end else begin
                        ring_data[i][63:0] <= fs_data;
                        ring_length[i] <= fs_beats;
                        ring_field_end[i] <= fs_field_end;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index <= '0;
            count <= '0;
            high_half <= 1'b0;
        end else begin
            count <= count_next;
            if (push) begin
                high_half <= ~high_half;
            end
            if (beat_done) begin
                write_index <= (write_index == 2'(RING - 1)) ? 2'd0 : write_index + 2'd1;
            end
            if (load) begin
                read_index <= (read_index == 2'(RING - 1)) ? 2'd0 : read_index + 2'd1;
            end
        end
    end

    // output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_valid <= 1'b0;
            pix_last <= 1'b0;
            pix_data <= '0;
            sts_pix_beats <= '0;
            pix_field_end <= 1'b0;
            sts_field_toggle <= 1'b0;
            idle <= 1'b0;
        end else begin
            pix_valid <= load | (pix_valid & ~pix_ready);
            if (load) begin
                pix_data <= ring_data[read_index];
                pix_last <= ring_last[read_index];
                sts_pix_beats <= ring_length[read_index];
                pix_field_end <= ring_field_end[read_index];
            end
            if (pop && pix_last && pix_field_end) begin
                sts_field_toggle <= ~sts_field_toggle;
            end
            idle <= (count_next == 2'd0) & ~(high_half ^ push) & ~(load | (pix_valid & ~pop));
        end
    end

endmodule
