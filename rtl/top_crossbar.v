// ============================================================================
// top_crossbar.v
// Turn, injection and ejection crossbar
// ============================================================================

module top_crossbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // ------------------------------------------------------------------------
    // Sources
    // ------------------------------------------------------------------------

    input  wire         node_xp_valid,
    input  wire [1:0]   node_xp_class,
    input  wire [239:0] node_xp_flit,
    input  wire         node_xm_valid,
    input  wire [1:0]   node_xm_class,
    input  wire [239:0] node_xm_flit,
    input  wire         node_yp_valid,
    input  wire [1:0]   node_yp_class,
    input  wire [239:0] node_yp_flit,
    input  wire         node_ym_valid,
    input  wire [1:0]   node_ym_class,
    input  wire [239:0] node_ym_flit,

    input  wire [2:0]   stop_xp_valid,
    input  wire [1:0]   stop_xp_class,
    input  wire [239:0] stop_xp_flit,
    input  wire [2:0]   stop_xm_valid,
    input  wire [1:0]   stop_xm_class,
    input  wire [239:0] stop_xm_flit,
    input  wire         stop_yp_valid,
    input  wire [1:0]   stop_yp_class,
    input  wire [239:0] stop_yp_flit,
    input  wire         stop_ym_valid,
    input  wire [1:0]   stop_ym_class,
    input  wire [239:0] stop_ym_flit,

    // ------------------------------------------------------------------------
    // Destinations
    // ------------------------------------------------------------------------

    output wire         recv_xp_valid,
    output wire [1:0]   recv_xp_source,
    output wire [1:0]   recv_xp_class,
    output wire [239:0] recv_xp_flit,
    output wire         recv_xm_valid,
    output wire [1:0]   recv_xm_source,
    output wire [1:0]   recv_xm_class,
    output wire [239:0] recv_xm_flit,
    output wire         recv_yp_valid,
    output wire [1:0]   recv_yp_source,
    output wire [1:0]   recv_yp_class,
    output wire [239:0] recv_yp_flit,
    output wire         recv_ym_valid,
    output wire [1:0]   recv_ym_source,
    output wire [1:0]   recv_ym_class,
    output wire [239:0] recv_ym_flit,
    output wire         recv_node_valid,
    output wire [1:0]   recv_node_source,
    output wire [1:0]   recv_node_class,
    output wire [239:0] recv_node_flit
);

    // ------------------------------------------------------------------------
    // X stop ports
    // ------------------------------------------------------------------------

    top_crossbar_port u_port_xp (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .source_valid ({3'b000, node_xp_valid}),
        .source_class ({6'd0, node_xp_class}),
        .source_flit  ({720'd0, node_xp_flit}),
        .recv_valid   (recv_xp_valid),
        .recv_source  (recv_xp_source),
        .recv_class   (recv_xp_class),
        .recv_flit    (recv_xp_flit)
    );

    top_crossbar_port u_port_xm (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .source_valid ({3'b000, node_xm_valid}),
        .source_class ({6'd0, node_xm_class}),
        .source_flit  ({720'd0, node_xm_flit}),
        .recv_valid   (recv_xm_valid),
        .recv_source  (recv_xm_source),
        .recv_class   (recv_xm_class),
        .recv_flit    (recv_xm_flit)
    );

    // ------------------------------------------------------------------------
    // Y stop ports
    // ------------------------------------------------------------------------

    top_crossbar_port u_port_yp (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .source_valid ({1'b0, stop_xm_valid[1], stop_xp_valid[1], node_yp_valid}),
        .source_class ({2'd0, stop_xm_class, stop_xp_class, node_yp_class}),
        .source_flit  ({240'd0, stop_xm_flit, stop_xp_flit, node_yp_flit}),
        .recv_valid   (recv_yp_valid),
        .recv_source  (recv_yp_source),
        .recv_class   (recv_yp_class),
        .recv_flit    (recv_yp_flit)
    );

    top_crossbar_port u_port_ym (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .source_valid ({1'b0, stop_xm_valid[2], stop_xp_valid[2], node_ym_valid}),
        .source_class ({2'd0, stop_xm_class, stop_xp_class, node_ym_class}),
        .source_flit  ({240'd0, stop_xm_flit, stop_xp_flit, node_ym_flit}),
        .recv_valid   (recv_ym_valid),
        .recv_source  (recv_ym_source),
        .recv_class   (recv_ym_class),
        .recv_flit    (recv_ym_flit)
    );

    // ------------------------------------------------------------------------
    // Node port
    // ------------------------------------------------------------------------

    top_crossbar_port u_port_node (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .source_valid ({stop_ym_valid, stop_yp_valid, stop_xm_valid[0], stop_xp_valid[0]}),
        .source_class ({stop_ym_class, stop_yp_class, stop_xm_class, stop_xp_class}),
        .source_flit  ({stop_ym_flit, stop_yp_flit, stop_xm_flit, stop_xp_flit}),
        .recv_valid   (recv_node_valid),
        .recv_source  (recv_node_source),
        .recv_class   (recv_node_class),
        .recv_flit    (recv_node_flit)
    );

endmodule
