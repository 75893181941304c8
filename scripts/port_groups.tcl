# a group for each interface and direction of a partition's ports, with
# every valid and ready port a group of its own
proc port_group {name} {
  regsub {\[\d+\]$} $name {} stem
  if {[regexp {(valid|ready)$} $stem]} {
    return $stem
  }
  if {[regexp {^(slice\d_(req|rsp|fm)|dc_(req|rsp)|wb_(req|rsp|fm)|req|rsp|cfg_in|cfg_out|fm)_} $stem -> prefix]} {
    return $prefix
  }
  return $stem
}
