# Sign-off asks for a buffer at every port that switches, so the repairs
# keep the port buffers that the flow puts in. It does not restore one
# that timing-driven global placement has already rebuilt, as happened to
# the slice's dc_req_ready.
set_opt_config -keep_port_buffers 1
