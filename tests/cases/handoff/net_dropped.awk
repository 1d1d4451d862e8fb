/^\*D_NET / { net++; dropped = net == 2 }
!dropped { print }
/^\*END/ { dropped = 0 }
