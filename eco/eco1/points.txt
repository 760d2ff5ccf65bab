# Points whose next state or value the patch changes, with the fan-in cone that the ECO copies in
# AGENT_ID bit 0 reads 1: the register that takes the read value
register u_register_file.access_rdata[0]$_DFF_P_/D
# The snoop term is gone: the output and every reader of its net
output iommu_cmd_ready
