// ============================================================================
// mdio_enabled.sv  Bad netlist, MDIO pad buffer with its output enabled
// ============================================================================
// expect: phy_mdio is built as an output (TRELLIS_IO u_mdio.u_pad has T tied to 0), it must be input or bidirectional

module mdio_pad (inout wire mdio);
  BB u_pad (.I(1'b0), .T(1'b0), .O(), .B(mdio));
endmodule
