0,/\.GATE(/s/\.GATE([^)]*)/.GATE(1'b1)/
