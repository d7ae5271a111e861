// Top-level testbench with a one-bit buffer tag

module tb_top_tag;

  tb_top #(
    .BUFFER_TAG_W (1),
    .UNIT         ("top_tag"),
    .TESTS        ("jitter_buffer_tag_wrap")
  ) bench ();

endmodule
