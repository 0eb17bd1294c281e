// Initial-state marker
module start_marker (
  output first
);

  assign first = $initstate;

endmodule
