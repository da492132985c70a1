// Register port crossing
module sll_reg_cdc (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        core_rst_n_reg,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_rst_n_core,
    output logic        access_valid,
    output logic        access_write,
    output logic [11:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    logic        req_pin;
    logic        request;
    logic        hold_write;
    logic [11:0] hold_addr;
    logic [31:0] hold_wdata;
    logic        ack_sync;
    logic        ack_seen;
    logic        start;
    logic        request_sync;
    logic        request_seen;
    logic        busy;
    logic        ack;
    logic [2:0]  settle;

    // Register the request pin
    always_ff @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            req_pin <= 1'b0;
        end else begin
            req_pin <= reg_req;
        end
    end

    // Ignore the acknowledge while the core is in reset
    assign ack_seen = ack_sync && core_rst_n_reg;

    assign start = req_pin && !request && !reg_ack && !ack_seen;

    // Run the register side of the handshake
    always_ff @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (request && ack_seen) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
        end else if (reg_ack && !req_pin) begin
            reg_ack <= 1'b0;
        end
    end

    // Hold the access while the request is high
    // These flops have no reset because the core side may be capturing them when a register reset arrives.
    always_ff @(posedge reg_clk) begin
        if (start) begin
            hold_write <= reg_write;
            hold_addr <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    // Load the read data after the synchronized acknowledge
    // The register file's read data has no reset and changes only at the next access, which keeps it stable here across a core reset.
    always_ff @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_rdata <= '0;
        end else if (request && ack_seen) begin
            reg_rdata <= access_rdata;
        end
    end

    sll_synchronizer #(
        .WIDTH(1)
    ) u_ack_sync (
        .clk(reg_clk),
        .data_in(ack),
        .data_out(ack_sync)
    );

    sll_synchronizer #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(clk),
        .data_in(request),
        .data_out(request_sync)
    );

    // Count the cycles since the core reset ended
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settle <= '0;
        end else if (settle != 3'd7) begin
            settle <= settle + 3'd1;
        end
    end

    // Ignore the request while either side is in reset
    // A request that waited over a core reset is held for seven more cycles, because the lanes leave reset a
    // cycle after the spine and their status reaches the register file through two more registers.
    assign request_seen = request_sync && reg_rst_n_core && settle == 3'd7;

    // Run the core side of the handshake
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            access_valid <= 1'b0;
            ack <= 1'b0;
        end else begin
            access_valid <= 1'b0;
            if (!busy && !ack && request_seen) begin
                busy <= 1'b1;
                access_valid <= 1'b1;
            end else if (busy && access_done) begin
                busy <= 1'b0;
                ack <= 1'b1;
            end else if (ack && !request_seen) begin
                ack <= 1'b0;
            end
        end
    end

    // Capture the held access after the synchronized request
    always_ff @(posedge clk) begin
        if (!busy && !ack && request_seen) begin
            access_write <= hold_write;
            access_addr <= hold_addr;
            access_wdata <= hold_wdata;
        end
    end

endmodule
