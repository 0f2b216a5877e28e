s/\.track        (track_gated),/.track        (track),/
