s/^\(  PIN\|  END\) link_valid\[1\]$/\1 link_valid_late[1]/
