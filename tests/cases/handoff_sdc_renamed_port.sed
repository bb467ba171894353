# a written hand-off SDC with one cluster input renamed: its delays match no port
s/get_ports {cl_flit\[5\]}/get_ports {cl_flit_renamed[5]}/g
