# Registers whose cones the change copies gate for gate, because random
# patterns cannot be trusted with them.
#
# The identification value reaches bit 0 only on a read of its address.
u_host.u_ahb.hrdata[0] full
#
# The pilot compare leaves out symbol[7], which random patterns see only
# when the format, the compare and the end of the replica line up.
u_extend.pilot_count
