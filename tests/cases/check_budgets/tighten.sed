s/-max 645 \[get_ports {cfg_rvalid/-max 400 [get_ports {cfg_rvalid/
