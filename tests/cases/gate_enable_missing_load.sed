# The anchor prefetch gate of the departure unit no longer opens on a take from the free list
s/\.enable      (anchor_use != 4'd0 || anc_take != 4'd0 || rst),/.enable      (anchor_use != 4'd0 || rst),/
