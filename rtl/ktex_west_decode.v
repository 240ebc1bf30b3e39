// West input register, beat decode and the partitions' reset copy.
module ktex_west_decode (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         west_valid,
    input  wire [1:0]   west_type,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [703:0] west_data,       // pixel 3's reserved offset bits unread
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          quad_valid,
    output reg          palette_valid,
    output reg          commit_valid,
    output wire [655:0] pixel_data,      // pixel p at 164p, partition layout
    output wire [519:0] palette_beat,
    output reg  [7:0]   pending_config,  // {format, width, palette}
    output reg          partition_rst_n
);

    localparam [1:0] TYPE_QUAD = 2'd0;
    localparam [1:0] TYPE_PALETTE = 2'd1;
    localparam [1:0] TYPE_FORMAT = 2'd2;
    localparam [1:0] TYPE_COMMIT = 2'd3;

    wire         beat_taken;
    wire         quad_in;
    wire         palette_in;
    wire         format_in;
    wire         commit_in;
    wire         data_in;
    wire [655:0] pixel_in;
    wire         shared_clk;
    wire         quad_clk;
    wire         palette_clk;
    wire         pending_enable;
    wire         pending_clk;

    reg          format_valid;
    reg  [483:0] shared_q;                // pixels 0 and 1, pixel 2 up to U
    reg  [171:0] quad_q;                  // V of pixel 2, pixel 3
    reg  [519:0] palette_q;               // west_data[519:0] of the last palette-data beat

    // BEAT DECODE
    assign beat_taken = west_valid & rst_n;
    assign quad_in = beat_taken & (west_type == TYPE_QUAD);
    assign palette_in = beat_taken & (west_type == TYPE_PALETTE);
    assign format_in = beat_taken & (west_type == TYPE_FORMAT);
    assign commit_in = beat_taken & (west_type == TYPE_COMMIT);
    assign data_in = beat_taken & (west_type != TYPE_COMMIT);

    // VALIDS AND RESET COPY
    always @(posedge clk) begin
        quad_valid <= quad_in;
        palette_valid <= palette_in;
        format_valid <= format_in;
        commit_valid <= commit_in;
        partition_rst_n <= rst_n;
    end

    // PAYLOAD FIELDS
    // Offsets keep their low 5 bits for the partitions. The 3 bits above
    // are reserved in a quad but carry entries in a palette-data beat.
    genvar p;
    genvar t;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_pixel_in
            for (t = 0; t < 4; t = t + 1) begin : g_tap
                assign pixel_in[164*p+32*t +: 32] = west_data[176*p+32*t +: 32];
                assign pixel_in[164*p+128+5*t +: 5] = west_data[176*p+128+8*t +: 5];
            end
            assign pixel_in[164*p+148 +: 16] = west_data[176*p+160 +: 16];
        end
    endgenerate

    // WEST DATA REGISTER
    ktex_clock_gate u_gate_shared (
        .clk         (clk),
        .enable      (data_in),
        .test_enable (scan_en),
        .gated_clk   (shared_clk)
    );

    ktex_clock_gate u_gate_quad (
        .clk         (clk),
        .enable      (quad_in),
        .test_enable (scan_en),
        .gated_clk   (quad_clk)
    );

    // A palette-data beat has a register of its own, placed beside the store. Taken from the
    // pixel registers, the store's write data crossed the partitions' inputs and missed 909 ps.
    ktex_clock_gate u_gate_palette (
        .clk         (clk),
        .enable      (palette_in),
        .test_enable (scan_en),
        .gated_clk   (palette_clk)
    );

    always @(posedge shared_clk) begin
        shared_q <= pixel_in[483:0];
    end

    always @(posedge quad_clk) begin
        quad_q <= pixel_in[655:484];
    end

    always @(posedge palette_clk) begin
        palette_q <= west_data[519:0];
    end

    assign pixel_data = {quad_q, shared_q};

    // PALETTE BEAT
    // The beat's fields sit at their west_data positions, reserved offset bits included.
    assign palette_beat = palette_q;

    // PENDING CONFIGURATION
    assign pending_enable = format_valid | ~rst_n;

    ktex_clock_gate u_gate_pending (
        .clk         (clk),
        .enable      (pending_enable),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk) begin
        if (!rst_n) begin
            pending_config <= 8'd0;
        end else begin
            pending_config <= shared_q[7:0];
        end
    end

endmodule
