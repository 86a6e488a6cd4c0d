// ============================================================================
// mdio_constant.sv  Bad netlist, MDIO released by a 'z driver
// ============================================================================
// expect: phy_mdio is built as an output (the netlist makes it an output port), it must be input or bidirectional

module mdio_pad (inout wire mdio);
  assign mdio = 1'bz;
endmodule
