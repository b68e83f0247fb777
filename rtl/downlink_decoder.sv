// Downlink decoder

module downlink_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        dl_valid,
    input  logic [7:0]  dl_data,

    output logic        cmd_valid,
    output logic [1:0]  cmd_opcode,
    output logic [15:0] cmd_address,
    output logic [95:0] cmd_data,
    output logic        opcode_error
);

    localparam logic [7:0] OPCODE_REGISTER = 8'h01;
    localparam logic [7:0] OPCODE_COEF     = 8'h02;
    localparam logic [7:0] OPCODE_NOTCH    = 8'h03;

    logic       byte_valid;
    logic [7:0] byte_data;
    logic       in_packet;
    logic [3:0] byte_index;
    logic [3:0] last_index;
    logic       opcode_known;
    logic       address_byte;
    logic       data_byte;
    logic       data_clk;

    // Register the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_valid <= 1'b0;
            byte_data  <= 8'h00;
        end else begin
            byte_valid <= dl_valid;
            byte_data  <= dl_data;
        end
    end

    // Classify the registered byte
    assign opcode_known = (byte_data == OPCODE_REGISTER) || (byte_data == OPCODE_COEF) || (byte_data == OPCODE_NOTCH);
    assign last_index   = (cmd_opcode == OPCODE_COEF[1:0]) ? 4'd13 : 4'd5;
    assign address_byte = byte_valid && in_packet && !byte_index[3] && !byte_index[2] && !byte_index[1];
    assign data_byte    = byte_valid && in_packet && !address_byte;

    // Track the packet
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet    <= 1'b0;
            byte_index   <= 4'd0;
            cmd_opcode   <= 2'd0;
            cmd_valid    <= 1'b0;
            opcode_error <= 1'b0;
        end else begin
            cmd_valid    <= 1'b0;
            opcode_error <= 1'b0;
            if (byte_valid) begin
                if (!in_packet) begin
                    in_packet    <= opcode_known;
                    byte_index   <= 4'd0;
                    opcode_error <= !opcode_known;
                    if (opcode_known) begin
                        cmd_opcode <= byte_data[1:0];
                    end
                end else if (byte_index == last_index) begin
                    in_packet <= 1'b0;
                    cmd_valid <= 1'b1;
                end else begin
                    byte_index <= byte_index + 4'd1;
                end
            end
        end
    end

    // Collect the address or partition and word bytes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_address <= 16'h0000;
        end else if (address_byte) begin
            cmd_address <= {cmd_address[7:0], byte_data};
        end
    end

    // Shift in the data bytes, most significant first
    // The data stay put until the next packet's data bytes, so the configuration bus reads them directly.
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_byte),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        cmd_data <= {cmd_data[87:0], byte_data};
    end

endmodule
