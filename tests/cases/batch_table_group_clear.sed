# A clear of ID 169, in ID group 10, no longer reaches its in-flight bits
s/if (bt_clear_en && bt_clear_id == 8'(16 \* group + k)) begin/if (bt_clear_en \&\& bt_clear_id == 8'(16 * group + k) \&\& 8'(16 * group + k) != 8'd169) begin/
