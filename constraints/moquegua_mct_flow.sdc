# Moquegua-MCT implementation constraints

# Functional constraints
source constraints/moquegua_mct_func.sdc

# Scan enable left free
# Release the scan enable so that the flow also sees the chains' shift paths and repairs their hold
unset_case_analysis [get_ports scan_enable]
