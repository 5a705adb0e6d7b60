s/(req_seen_low || !req_pin)/!req_pin/
