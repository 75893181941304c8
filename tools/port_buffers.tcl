# The repair after detailed routing rebuilt the logic behind dc_req_ready
# and took out its input buffer, which sign-off's port_buffers check
# fails. Every port keeps its own buffer.
set_opt_config -keep_port_buffers 1
