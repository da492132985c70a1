// Reset synchronizers
module sll_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic reg_clk,
    input  logic reg_rst_n,
    output logic core_rst_n_sync,
    output logic reg_rst_n_core,
    output logic reg_rst_n_sync,
    output logic core_rst_n_reg
);

    // Synchronize both pins into the core domain
    // The first flop samples the asynchronous pin and may go metastable, and the second resolves it.
    sll_synchronizer #(
        .WIDTH(2)
    ) u_core_sync (
        .clk(clk),
        .data_in({reg_rst_n, rst_n}),
        .data_out({reg_rst_n_core, core_rst_n_sync})
    );

    // Synchronize both pins into the register-port domain
    sll_synchronizer #(
        .WIDTH(2)
    ) u_reg_sync (
        .clk(reg_clk),
        .data_in({rst_n, reg_rst_n}),
        .data_out({core_rst_n_reg, reg_rst_n_sync})
    );

endmodule
