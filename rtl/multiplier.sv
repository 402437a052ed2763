// ============================================================================
// multiplier.sv  Two-stage signed Dadda multiplier
// ============================================================================
// Baugh-Wooley partial products, a Dadda column-compression tree and a
// parallel-prefix final adder, after "Arithmetic Arrays for Reconfigurable
// Fabrics", sections 3.2.4 and 3.1.5.
module multiplier #(
    parameter int                 A_WIDTH     = 16,
    parameter int                 B_WIDTH     = 16,
    parameter logic [B_WIDTH-1:0] B_FIXED     = '0,
    parameter logic [B_WIDTH-1:0] B_FIXED_SET = '0
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    // ------------------------------------------------------------------------
    // Compression schedule
    // ------------------------------------------------------------------------
    localparam int WIDTH = A_WIDTH + B_WIDTH;

    localparam int KIND_HEIGHT      = 0;
    localparam int KIND_FULL_ADDERS = 1;
    localparam int KIND_HALF_ADDERS = 2;
    localparam int KIND_CARRIES_IN  = 3;

    // Bits in a column of the Baugh-Wooley matrix. The sign corrections are
    // constant ones at columns A_WIDTH-1, B_WIDTH-1 and WIDTH-1, and two equal
    // corrections merge into one bit a column higher.
    function automatic int initial_height(input int column);
        int count;
        count = 0;
        for (int row = 0; row < A_WIDTH; row++) begin
            if (column - row >= 0 && column - row < B_WIDTH) begin
                count++;
            end
        end
        if (A_WIDTH == B_WIDTH) begin
            count += int'(column == A_WIDTH);
        end else begin
            count += int'(column == A_WIDTH - 1) + int'(column == B_WIDTH - 1);
        end
        count += int'(column == WIDTH - 1);
        return count;
    endfunction

    function automatic int maximum_height();
        int result;
        result = 0;
        for (int column = 0; column < WIDTH; column++) begin
            if (initial_height(column) > result) begin
                result = initial_height(column);
            end
        end
        return result;
    endfunction

    localparam int MAX_HEIGHT = maximum_height();

    // Dadda heights 2, 3, 4, 6, 9, 13, 19, 28
    function automatic int dadda_height(input int index);
        int height;
        height = 2;
        for (int step = 0; step < index; step++) begin
            height = height * 3 / 2;
        end
        return height;
    endfunction

    function automatic int stage_count();
        int count;
        count = 0;
        while (dadda_height(count) < MAX_HEIGHT) begin
            count++;
        end
        return count;
    endfunction

    localparam int STAGES = stage_count();

    // Replays the reduction up to the given stage and returns one figure of
    // one column there. Each column takes just enough full and half adders to
    // reach the stage target once the carries of the column below arrive.
    function automatic int schedule(input int kind, input int stage, input int column);
        int height    [WIDTH];
        int carries   [WIDTH+1];
        int full      [WIDTH];
        int half      [WIDTH];
        int target;
        int excess;
        int result;
        result = 0;
        for (int index = 0; index < WIDTH; index++) begin
            height[index] = initial_height(index);
        end
        for (int level = 0; level <= stage; level++) begin
            target = dadda_height(STAGES - 1 - level);
            carries[0] = 0;
            for (int index = 0; index < WIDTH; index++) begin
                excess = height[index] + carries[index] - target;
                full[index] = (excess > 0) ? excess / 2 : 0;
                half[index] = (excess > 0) ? excess % 2 : 0;
                carries[index+1] = full[index] + half[index];
            end
            for (int index = 0; index < WIDTH; index++) begin
                if (level == stage && index == column) begin
                    case (kind)
                        KIND_HEIGHT:      result = height[index];
                        KIND_FULL_ADDERS: result = full[index];
                        KIND_HALF_ADDERS: result = half[index];
                        default:          result = carries[index];
                    endcase
                end
                height[index] = height[index] - 2 * full[index] - half[index] + carries[index];
            end
        end
        return result;
    endfunction

    // Replays the reduction bit by bit and returns one of the two final rows,
    // either the mask of its bits that vary or the values of the others. The
    // sign corrections leave some final bits constant, and so do the bits of
    // b that the caller marks in B_FIXED, which must hold B_FIXED_SET.
    localparam int VARIES = -1;

    function automatic int sum_of(input int first, input int second, input int third);
        if (first == VARIES || second == VARIES || third == VARIES) begin
            return VARIES;
        end
        return first ^ second ^ third;
    endfunction

    function automatic int carry_of(input int first, input int second, input int third);
        int ones;
        int zeros;
        ones  = int'(first == 1) + int'(second == 1) + int'(third == 1);
        zeros = int'(first == 0) + int'(second == 0) + int'(third == 0);
        if (ones >= 2) begin
            return 1;
        end
        if (zeros >= 2) begin
            return 0;
        end
        return VARIES;
    endfunction

    function automatic logic [WIDTH-1:0] final_row(input int row, input bit varies);
        int               value   [WIDTH*MAX_HEIGHT];
        int               next    [WIDTH*MAX_HEIGHT];
        int               carry   [WIDTH*MAX_HEIGHT];
        int               height  [WIDTH];
        int               carries [WIDTH+1];
        int               full    [WIDTH];
        int               half    [WIDTH];
        int               first_row;
        int               last_row;
        int               target;
        int               excess;
        int               kept;
        int               bit_index;
        int               b_index;
        bit               inverted;
        logic [WIDTH-1:0] result;

        for (int index = 0; index < WIDTH; index++) begin
            height[index] = initial_height(index);
            first_row     = (index - B_WIDTH + 1 > 0) ? index - B_WIDTH + 1 : 0;
            last_row      = (index < A_WIDTH - 1) ? index : A_WIDTH - 1;
            for (int position = 0; position < MAX_HEIGHT; position++) begin
                b_index  = index - first_row - position;
                inverted = ((first_row + position == A_WIDTH - 1) != (b_index == B_WIDTH - 1));
                if (position > last_row - first_row) begin
                    value[index*MAX_HEIGHT+position] = int'(position < height[index]);
                end else if (B_FIXED[b_index] && !B_FIXED_SET[b_index]) begin
                    value[index*MAX_HEIGHT+position] = int'(inverted);
                end else begin
                    value[index*MAX_HEIGHT+position] = VARIES;
                end
            end
        end

        for (int level = 0; level < STAGES; level++) begin
            target = dadda_height(STAGES - 1 - level);
            carries[0] = 0;
            for (int index = 0; index < WIDTH; index++) begin
                excess = height[index] + carries[index] - target;
                full[index] = (excess > 0) ? excess / 2 : 0;
                half[index] = (excess > 0) ? excess % 2 : 0;
                carries[index+1] = full[index] + half[index];
            end

            for (int index = 0; index < WIDTH; index++) begin
                kept = height[index] - 3 * full[index] - 2 * half[index];
                for (int position = 0; position < MAX_HEIGHT; position++) begin
                    bit_index = index * MAX_HEIGHT + 3 * position;
                    carry[index*MAX_HEIGHT+position] = 0;
                    if (position < full[index]) begin
                        next[index*MAX_HEIGHT+position] =
                            sum_of(value[bit_index], value[bit_index+1], value[bit_index+2]);
                        carry[index*MAX_HEIGHT+position] =
                            carry_of(value[bit_index], value[bit_index+1], value[bit_index+2]);
                    end else if (position < full[index] + half[index]) begin
                        bit_index = index * MAX_HEIGHT + 3 * full[index];
                        next[index*MAX_HEIGHT+position] = sum_of(value[bit_index], value[bit_index+1], 0);
                        carry[index*MAX_HEIGHT+position] = carry_of(value[bit_index], value[bit_index+1], 0);
                    end else if (position < full[index] + half[index] + kept) begin
                        next[index*MAX_HEIGHT+position] =
                            value[index*MAX_HEIGHT+position+2*full[index]+half[index]];
                    end else if (position < full[index] + half[index] + kept + carries[index]) begin
                        next[index*MAX_HEIGHT+position] =
                            carry[(index-1)*MAX_HEIGHT+position-full[index]-half[index]-kept];
                    end else begin
                        next[index*MAX_HEIGHT+position] = 0;
                    end
                end
                height[index] = height[index] - 2 * full[index] - half[index] + carries[index];
            end

            for (int index = 0; index < WIDTH * MAX_HEIGHT; index++) begin
                value[index] = next[index];
            end
        end

        for (int index = 0; index < WIDTH; index++) begin
            if (varies) begin
                result[index] = (value[index*MAX_HEIGHT+row] == VARIES);
            end else begin
                result[index] = (value[index*MAX_HEIGHT+row] == 1);
            end
        end
        return result;
    endfunction

    function automatic int lowest_set(input logic [WIDTH-1:0] mask);
        for (int index = 0; index < WIDTH; index++) begin
            if (mask[index]) begin
                return index;
            end
        end
        return 0;
    endfunction

    function automatic int highest_set(input logic [WIDTH-1:0] mask);
        for (int index = WIDTH - 1; index >= 0; index--) begin
            if (mask[index]) begin
                return index;
            end
        end
        return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Partial products and Dadda reduction
    // ------------------------------------------------------------------------
    // level[s].bits[c] holds the bits of column c after s reduction stages,
    // packed from bit 0.
    for (genvar stage = 0; stage <= STAGES; stage++) begin : level
        logic [MAX_HEIGHT-1:0] bits [WIDTH];

        if (stage == 0) begin : partial_products
            for (genvar column = 0; column < WIDTH; column++) begin : product_column
                localparam int FIRST_ROW = (column - B_WIDTH + 1 > 0) ? column - B_WIDTH + 1 : 0;
                localparam int LAST_ROW  = (column < A_WIDTH - 1) ? column : A_WIDTH - 1;
                localparam int PRODUCTS  = (LAST_ROW >= FIRST_ROW) ? LAST_ROW - FIRST_ROW + 1 : 0;
                localparam int HEIGHT    = initial_height(column);

                for (genvar position = 0; position < MAX_HEIGHT; position++) begin : slot
                    localparam int ROW = FIRST_ROW + position;

                    if (position < PRODUCTS) begin : product_bit
                        if ((ROW == A_WIDTH - 1) != (column - ROW == B_WIDTH - 1)) begin : inverted
                            assign bits[column][position] = ~(a[ROW] & b[column-ROW]);
                        end else begin : plain
                            assign bits[column][position] = a[ROW] & b[column-ROW];
                        end
                    end else if (position < HEIGHT) begin : correction_bit
                        assign bits[column][position] = 1'b1;
                    end else begin : empty
                        assign bits[column][position] = 1'b0;
                    end
                end
            end
        end else begin : reduction
            logic [MAX_HEIGHT-1:0] carry [WIDTH];

            for (genvar column = 0; column < WIDTH; column++) begin : reduce_column
                localparam int HEIGHT     = schedule(KIND_HEIGHT, stage - 1, column);
                localparam int FULL       = schedule(KIND_FULL_ADDERS, stage - 1, column);
                localparam int HALF       = schedule(KIND_HALF_ADDERS, stage - 1, column);
                localparam int CARRIES_IN = schedule(KIND_CARRIES_IN, stage - 1, column);
                localparam int KEPT       = HEIGHT - 3 * FULL - 2 * HALF;

                for (genvar index = 0; index < MAX_HEIGHT; index++) begin : slot
                    if (index < FULL) begin : full_adder
                        logic [2:0] inputs;
                        assign inputs = level[stage-1].bits[column][3*index+2:3*index];
                        assign bits[column][index] = ^inputs;
                        assign carry[column][index] =
                            (inputs[0] & inputs[1]) | (inputs[2] & (inputs[0] | inputs[1]));
                    end else if (index < FULL + HALF) begin : half_adder
                        logic [1:0] inputs;
                        assign inputs = level[stage-1].bits[column][3*FULL+1:3*FULL];
                        assign bits[column][index] = ^inputs;
                        assign carry[column][index] = &inputs;
                    end else begin : no_adder
                        assign carry[column][index] = 1'b0;

                        if (index < FULL + HALF + KEPT) begin : kept_bit
                            assign bits[column][index] = level[stage-1].bits[column][index + 2 * FULL + HALF];
                        end else if (index < FULL + HALF + KEPT + CARRIES_IN) begin : carry_bit
                            assign bits[column][index] = carry[column-1][index - FULL - HALF - KEPT];
                        end else begin : empty
                            assign bits[column][index] = 1'b0;
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1 register: two rows
    // ------------------------------------------------------------------------
    // Only the span of each row that varies is registered. The constant bits
    // outside it go straight to the final adder, so that no register is left
    // for synthesis to remove.
    localparam logic [WIDTH-1:0] SUM_VARIES   = final_row(0, 1'b1);
    localparam logic [WIDTH-1:0] SUM_FIXED    = final_row(0, 1'b0);
    localparam logic [WIDTH-1:0] CARRY_VARIES = final_row(1, 1'b1);
    localparam logic [WIDTH-1:0] CARRY_FIXED  = final_row(1, 1'b0);
    localparam int               SUM_LOW      = lowest_set(SUM_VARIES);
    localparam int               SUM_HIGH     = highest_set(SUM_VARIES);
    localparam int               CARRY_LOW    = lowest_set(CARRY_VARIES);
    localparam int               CARRY_HIGH   = highest_set(CARRY_VARIES);

    logic [WIDTH-1:0]            sum_row;
    logic [WIDTH-1:0]            carry_row;
    logic [SUM_HIGH:SUM_LOW]     sum_row_reg;
    logic [CARRY_HIGH:CARRY_LOW] carry_row_reg;
    logic [WIDTH-1:0]            sum_operand;
    logic [WIDTH-1:0]            carry_operand;

    for (genvar column = 0; column < WIDTH; column++) begin : final_rows
        assign sum_row[column]   = level[STAGES].bits[column][0];
        assign carry_row[column] = level[STAGES].bits[column][1];
    end

    always_ff @(posedge clk) begin
        sum_row_reg   <= sum_row[SUM_HIGH:SUM_LOW];
        carry_row_reg <= carry_row[CARRY_HIGH:CARRY_LOW];
    end

    for (genvar column = 0; column < WIDTH; column++) begin : operands
        if (column >= SUM_LOW && column <= SUM_HIGH) begin : sum_held
            assign sum_operand[column] = sum_row_reg[column];
        end else begin : sum_fixed
            assign sum_operand[column] = SUM_FIXED[column];
        end

        if (column >= CARRY_LOW && column <= CARRY_HIGH) begin : carry_held
            assign carry_operand[column] = carry_row_reg[column];
        end else begin : carry_fixed
            assign carry_operand[column] = CARRY_FIXED[column];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2 register: final adder
    // ------------------------------------------------------------------------
    logic [WIDTH-1:0] total;
    logic             unused_carry;

    prefix_adder #(
        .WIDTH (WIDTH)
    ) u_final_adder (
        .a         (sum_operand),
        .b         (carry_operand),
        .carry_in  (1'b0),
        .sum       (total),
        .carry_out (unused_carry)
    );

    always_ff @(posedge clk) begin
        product <= total;
    end

endmodule
