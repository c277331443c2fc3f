package satipo_tb_pkg;

  // macro whose reads are corrupted: 0..4 bessel, 5..8 accumulator, -1 none
  int corrupt_macro = -1;

  // accumulator with a port B fault: 5..8, -1 none
  int port_b_macro = -1;

  // 1 one data bit stuck at 1 on port B writes, 2 one port B address bit stuck at 0
  int port_b_fault = 0;

  function automatic int macro_index(string path);
    string bessel_tag = "u_bessel_ram_";
    string accum_tag = "u_accum_ram_";
    int n = path.len();
    for (int i = 0; i < n; i++) begin
      if (i + bessel_tag.len() < n && path.substr(i, i + bessel_tag.len() - 1) == bessel_tag)
        return path.getc(i + bessel_tag.len()) - "0";
      if (i + accum_tag.len() < n && path.substr(i, i + accum_tag.len() - 1) == accum_tag)
        return 5 + path.getc(i + accum_tag.len()) - "0";
    end
    return -2;
  endfunction

endpackage
