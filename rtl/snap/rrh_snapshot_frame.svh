// Snapshot frame idle limit

// Close a part-filled snapshot frame after this many eth_tx cycles without a word
localparam int unsigned SNAPSHOT_IDLE_LIMIT = 4095;
