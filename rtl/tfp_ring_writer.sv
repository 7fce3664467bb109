// Sample count and the pair packing of the ring SRAM writes.
module tfp_ring_writer (
    input  logic        clk_smp,
    input  logic        rst_smp_n,
    input  logic [15:0] sample_0,
    input  logic [15:0] sample_1,
    input  logic [15:0] sample_2,
    input  logic [15:0] sample_3,
    output logic [15:0] sample_count,
    output logic        ring_write_enable,
    output logic [7:0]  ring_write_address,
    output logic [31:0] ring_write_data_0,
    output logic [31:0] ring_write_data_1
);

    // SAMPLE COUNT
    // The count runs free from the release of rst_smp_n, on the same edges as
    // the top's timestamp counter, and is never cleared otherwise.
    always_ff @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            sample_count <= 16'd0;
            ring_write_enable <= 1'b0;
        end else begin
            sample_count <= sample_count + 16'd1;
            ring_write_enable <= 1'b1;
        end
    end

    // PAIR HOLD
    // Even channels write on odd counts and odd channels on even counts, so
    // one hold register per SRAM serves both of its channels.
    logic [15:0] first_0;
    logic [15:0] first_1;

    always_ff @(posedge clk_smp) begin
        if (sample_count[0]) begin
            first_0 <= sample_1;
            first_1 <= sample_3;
        end else begin
            first_0 <= sample_0;
            first_1 <= sample_2;
        end
    end

    // WRITE PORTS
    logic [6:0] write_word;

    assign write_word = sample_count[7:1] - {6'd0, ~sample_count[0]};
    assign ring_write_address = {~sample_count[0], write_word};

    assign ring_write_data_0 = sample_count[0] ? {sample_0, first_0} : {sample_1, first_0};
    assign ring_write_data_1 = sample_count[0] ? {sample_2, first_1} : {sample_3, first_1};

endmodule
