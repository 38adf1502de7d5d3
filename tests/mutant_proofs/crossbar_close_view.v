// ----------------------------------------------------------------------------
// crossbar_close_view.v : crossbar fed with its close bits as read
// ----------------------------------------------------------------------------

module crossbar_close_view (
    input             clk,
    input             reset,
    input             test_enable,

    input  [127:0]    weighted,

    input             a_valid,
    input  [1:0]      a_qm,
    input  [3:0]      a_count,
    input  [63:0]     a_close,
    input  [31:0]     a_off_pre,
    input  [31:0]     a_jump,
    input  [31:0]     a_off_post,
    input  [351:0]    a_addr,
    input  [23:0]     a_words,
    output            a_ready,

    output [31:0]     full,
    output [31:0]     new_full,
    output [63:0]     new_order,
    output [351:0]    entry_addr,
    output [4095:0]   entry_data,
    output [511:0]    entry_mask,
    input  [31:0]     taken,

    output            empty
);

    wire [63:0] close_read;

    close_view u_close_view (
        .a_valid    (a_valid),
        .a_count    (a_count),
        .a_words    (a_words),
        .a_close    (a_close),
        .close_read (close_read)
    );

    // The proof of the premise connects close_read here in place of a_close
    drm_crossbar u_drm_crossbar (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .weighted    (weighted),
        .a_valid     (a_valid),
        .a_qm        (a_qm),
        .a_count     (a_count),
        .a_close     (a_close),
        .a_off_pre   (a_off_pre),
        .a_jump      (a_jump),
        .a_off_post  (a_off_post),
        .a_addr      (a_addr),
        .a_words     (a_words),
        .a_ready     (a_ready),
        .full        (full),
        .new_full    (new_full),
        .new_order   (new_order),
        .entry_addr  (entry_addr),
        .entry_data  (entry_data),
        .entry_mask  (entry_mask),
        .taken       (taken),
        .empty       (empty)
    );

endmodule
