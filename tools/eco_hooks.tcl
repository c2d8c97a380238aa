# Router commands of the functional ECO under the layout scripts' own names

# Open the session of edits on the routed design, ahead of the edits
proc begin_edits {} {
    follow_edits
}

# Route the nets whose pins the edits changed, through detailed routing, with the placed cells
# kept where they stand; returns the router's figures as a dict
proc route_edits {} {
    set result [follow_edits -detailed]
    global_route -end_incremental
    return $result
}
