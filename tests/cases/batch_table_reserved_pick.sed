# The free ID search sees the reserved bit of ID 118 inverted
s/candidate\[id\] = !reserved\[id\] && inflight\[id\] == 2'b00/candidate[id] = (!reserved[id] ^ (id == 118)) \&\& inflight[id] == 2'b00/
