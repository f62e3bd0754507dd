module eumeces_prs_x6_fast
  import prs_level_pkg::*;
(
  `include "eumeces_prs_ports.svh"
);

  `include "eumeces_prs_body.svh"

endmodule
