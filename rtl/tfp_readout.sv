// Two-entry output stage of the event readout.
module tfp_readout (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    // FROM THE FIFO
    input  logic        in_valid,
    input  logic [63:0] in_data,
    output logic        in_ready,
    output logic        delivered,

    // READOUT PORT
    output logic [63:0] ro_data,
    output logic        ro_valid,
    input  logic        ro_ready
);

    logic        spare_valid;
    logic [63:0] spare_data;
    logic        output_load;

    assign in_ready = !spare_valid;
    assign delivered = ro_valid && ro_ready;
    assign output_load = !ro_valid || ro_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (flush) begin
            ro_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (output_load) begin
            ro_valid <= spare_valid || in_valid;
            spare_valid <= 1'b0;
        end else if (in_valid && !spare_valid) begin
            spare_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_data <= 64'd0;
        end else if (output_load) begin
            ro_data <= spare_valid ? spare_data : in_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!output_load && !spare_valid) begin
            spare_data <= in_data;
        end
    end

endmodule
