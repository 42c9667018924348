module vdec_mbist #(
    parameter int MACROS = 14
) (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              mbist_en,
    output logic              mbist_done,
    output logic              mbist_fail,
    output logic              bist_hold,

    output logic [2:0]        bist_group,
    output logic              bist_en,
    output logic              bist_men,
    output logic              bist_wen,
    output logic              bist_ren,
    output logic [7:0]        bist_addr,
    output logic              bist_invert,
    output logic              bist_checker,
    output logic              bist_compare,
    output logic              bist_clear,
    input  logic [MACROS-1:0] bist_fail
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] CLEAR = 3'd1;
    localparam logic [2:0] ENABLE = 3'd2;
    localparam logic [2:0] MARCH = 3'd3;
    localparam logic [2:0] HOLD = 3'd4;
    localparam logic [2:0] DISABLE = 3'd5;
    localparam logic [2:0] DRAIN = 3'd6;
    localparam logic [2:0] DONE = 3'd7;

    logic [2:0] state;
    logic       enable_seen;
    logic       start;

    // march position
    logic [2:0] group;
    logic       checkerboard;
    logic [2:0] element;
    logic       second;
    logic [7:0] count;

    // command of the current cycle
    logic       access;
    logic       is_read;
    logic       invert;
    logic       descending;
    logic       last_operation;
    logic       last_word;
    logic       last_element;

    assign start = mbist_en & ~enable_seen;

    // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    assign access = (state == MARCH);
    assign is_read = (element == 3'd5) | ((element != 3'd0) & ~second);
    assign invert = (element != 3'd0) & (element != 3'd5) & (second ^ ~element[0]);
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign last_operation = (element == 3'd0) | (element == 3'd5) | second;
    assign last_word = (count == 8'd255);
    assign last_element = (element == 3'd5);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_seen <= 1'b0;
            state <= IDLE;
            group <= 3'b001;
            checkerboard <= 1'b0;
            element <= '0;
            second <= 1'b0;
            count <= '0;
        end else begin
            enable_seen <= mbist_en;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= CLEAR;
                        group <= 3'b001;
                        checkerboard <= 1'b0;
                    end
                end
                CLEAR: begin
                    state <= mbist_en ? ENABLE : IDLE;
                    element <= '0;
                    second <= 1'b0;
                    count <= '0;
                end
                ENABLE: begin
                    state <= mbist_en ? MARCH : HOLD;
                end
                MARCH: begin
                    if (!mbist_en) begin
                        state <= HOLD;
                    end else if (last_operation) begin
                        second <= 1'b0;
                        count <= count + 8'd1;
                        if (last_word) begin
                            element <= element + 3'd1;
                            if (last_element) begin
                                element <= '0;
                                checkerboard <= ~checkerboard;
                                if (checkerboard) begin
                                    state <= HOLD;
                                end
                            end
                        end
                    end else begin
                        second <= 1'b1;
                    end
                end
                HOLD: begin
                    state <= DISABLE;
                    count <= '0;
                end
                DISABLE: begin
                    if (!mbist_en) begin
                        state <= IDLE;
                    end else if (group[2]) begin
                        state <= DRAIN;
                    end else begin
                        state <= ENABLE;
                        group <= {group[1:0], 1'b0};
                        element <= '0;
                        second <= 1'b0;
                    end
                end
                DRAIN: begin
                    count <= count + 8'd1;
                    if (!mbist_en) begin
                        state <= IDLE;
                    end else if (count == 8'd3) begin
                        state <= DONE;
                    end
                end
                default: begin
                    if (!mbist_en) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // the bus is registered one cycle behind the state. The hold goes through the same stage, so the
    // functional ports stay idle in the cycle after the last A_BIST_EN change.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_hold <= 1'b0;
            bist_group <= '0;
            bist_en <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= '0;
            bist_invert <= 1'b0;
            bist_checker <= 1'b0;
            bist_compare <= 1'b0;
            bist_clear <= 1'b0;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
        end else begin
            bist_hold <= mbist_en | (state != IDLE);
            bist_group <= (state == IDLE) ? 3'b000 : group;
            bist_en <= (state == ENABLE) | (state == MARCH) | (state == HOLD);
            bist_men <= access;
            bist_wen <= access & ~is_read;
            bist_ren <= access & is_read;
            bist_addr <= descending ? ~count : count;
            bist_invert <= invert;
            bist_checker <= checkerboard;
            bist_compare <= access & is_read;
            bist_clear <= (state == CLEAR);
            mbist_done <= (state == DONE);
            mbist_fail <= |bist_fail;
        end
    end

endmodule
