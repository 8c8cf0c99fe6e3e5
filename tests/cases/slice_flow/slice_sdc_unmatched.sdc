# deliberate test input: read after func.sdc, it names a port that acp_slice does not have
set_false_path -from [get_ports evt_vaild]
