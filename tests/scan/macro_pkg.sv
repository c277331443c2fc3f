// stands in for the bench package that the memory models import, whose string methods Icarus lacks
package satipo_tb_pkg;

  int corrupt_macro = -1;
  int port_b_macro = -1;
  int port_b_fault = 0;

  function automatic int macro_index(input string path);
    return 0;
  endfunction

endpackage
