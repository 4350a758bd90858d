// APB3 register file of the block.
module apb_registers #(
    parameter WEIGHT_BITS = 128
) (
    input  wire                   clk,
    input  wire                   apb_presetn,

    // APB
    input  wire                   apb_psel,
    input  wire                   apb_penable,
    input  wire                   apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]            apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]            apb_pwdata,
    output reg  [31:0]            apb_prdata,
    output reg                    apb_pready,
    output reg                    apb_pslverr,

    // CONFIGURATION AND STATUS
    output wire [WEIGHT_BITS-1:0] weights,
    input  wire                   image_current,
    input  wire                   snapshot_valid,
    input  wire                   snapshot_running,
    input  wire [10:0]            snapshot_tags_in_use,
    input  wire [4:0]             snapshot_events,
    input  wire [9:0]             snapshot_error_tag
);

    localparam [31:0] BLOCK_ID     = 32'h4856_0100;
    localparam [31:0] WEIGHT_RESET = 32'h1111_1111;

    // ADDRESS DECODE
    wire [9:0] word = apb_paddr[11:2];

    localparam WEIGHT_WORDS = WEIGHT_BITS / 32;

    wire select_id        = (word == 10'h000);
    wire select_status    = (word == 10'h008);
    wire select_error     = (word == 10'h009);
    wire select_error_tag = (word == 10'h00A);

    // Queue weights from 0x010, one register per eight queues
    wire [WEIGHT_WORDS-1:0] select_weight_word;

    genvar index;
    generate
        for (index = 0; index < WEIGHT_WORDS; index = index + 1) begin : g_select_weight
            assign select_weight_word[index] = (word == 10'h004 + index);
        end
    endgenerate

    wire select_weight = |select_weight_word;
    wire mapped        = select_id | select_weight | select_status | select_error | select_error_tag;

    wire setup_phase = apb_psel & ~apb_penable;
    wire write_phase = apb_psel & apb_penable & apb_pwrite;

    // WEIGHTS
    reg [WEIGHT_BITS-1:0] weight_registers;

    generate
        for (index = 0; index < WEIGHT_WORDS; index = index + 1) begin : g_weight
            always @(posedge clk) begin
                if (!apb_presetn)
                    weight_registers[32*index +: 32] <= WEIGHT_RESET;
                else if (write_phase & select_weight_word[index])
                    weight_registers[32*index +: 32] <= apb_pwdata;
            end
        end
    endgenerate

    assign weights = weight_registers;

    reg [31:0] weight_read;
    integer    read_index;

    always @(*) begin
        weight_read = 32'd0;
        for (read_index = 0; read_index < WEIGHT_WORDS; read_index = read_index + 1) begin
            if (select_weight_word[read_index])
                weight_read = weight_read | weight_registers[32*read_index +: 32];
        end
    end

    // STATUS, ERROR AND ERROR_TAG
    // A snapshot event wins over a write of 1 to the same bit.
    reg        status_running;
    reg [10:0] status_tags_in_use;
    reg [4:0]  error_flags;
    reg [9:0]  error_tag;

    wire [4:0] error_clear = {5{write_phase & select_error}} & apb_pwdata[4:0];
    wire [4:0] error_set   = {5{snapshot_valid}} & snapshot_events;

    always @(posedge clk) begin
        if (!apb_presetn) begin
            status_running     <= 1'b0;
            status_tags_in_use <= 11'd0;
            error_flags        <= 5'd0;
            error_tag          <= 10'd0;
        end else begin
            if (snapshot_valid) begin
                status_running     <= snapshot_running;
                status_tags_in_use <= snapshot_tags_in_use;
            end
            if (snapshot_valid & (snapshot_events[0] | snapshot_events[1]))
                error_tag <= snapshot_error_tag;
            error_flags <= (error_flags & ~error_clear) | error_set;
        end
    end

    // READ DATA
    wire [31:0] status_word = {5'd0, status_tags_in_use, 14'd0, image_current, status_running};

    wire [31:0] read_value = ({32{select_id}}        & BLOCK_ID)
                           | weight_read
                           | ({32{select_status}}    & status_word)
                           | ({32{select_error}}     & {27'd0, error_flags})
                           | ({32{select_error_tag}} & {22'd0, error_tag});

    // RESPONSE
    // The response is registered in the setup phase, so it is in place for
    // the access phase and no transfer ever waits.
    always @(posedge clk) begin
        if (!apb_presetn) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            apb_pready  <= setup_phase;
            apb_pslverr <= setup_phase & ~mapped;
            apb_prdata  <= {32{setup_phase & ~apb_pwrite}} & read_value;
        end
    end

endmodule
