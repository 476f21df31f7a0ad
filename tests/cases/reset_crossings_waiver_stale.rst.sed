# Waive a crossing that the design does not have
/^   \* - ``phy1_rxc``$/i\
   * - ``core_clk``\
     - ``u_resets.u_core_reset``\
     - ``u_rbm.u_registers.*``\
     - No such crossing.
