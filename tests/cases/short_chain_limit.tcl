# A chain limit below the longest chain the flow builds
set scan_chain_max 10
