// Bench cases and helpers

package fulton_tb_pkg;

  localparam int Layers = 2;
  localparam int MaxBinLines = 16384;
  localparam int MaxWeightLines = 4096;
  localparam int MaxBeatLines = 16384;
  localparam int MaxSymbols = 16;

  // allocation lengths and sub-lengths
  function automatic bit allowed_nprb(int nprb);
    int rest = nprb;
    if (nprb < 1 || nprb > 270) return 0;
    while (rest % 2 == 0) rest /= 2;
    while (rest % 3 == 0) rest /= 3;
    while (rest % 5 == 0) rest /= 5;
    return rest == 1;
  endfunction

  function automatic int sub_length_index(int length);
    int table_lengths [63] = '{
      2, 4, 8, 12, 16, 24, 32, 36, 48, 60, 64, 72, 96, 108, 120, 128, 144,
      180, 192, 216, 240, 256, 288, 300, 324, 360, 384, 432, 480, 512, 540,
      576, 600, 648, 720, 768, 864, 900, 960, 972, 1024, 1080, 1152, 1200,
      1296, 1440, 1500, 1536, 1620, 1728, 1800, 1920, 1944, 2160, 2304,
      2400, 2592, 2700, 2880, 2916, 3000, 3072, 3240};
    foreach (table_lengths[i]) begin
      if (table_lengths[i] == length) return i;
    end
    return -1;
  endfunction

  function automatic string hex48(logic [47:0] value);
    return $sformatf("%012h", value);
  endfunction

  // one symbol of a case: configuration, stimulus and expected beats
  class fulton_case;
    string        name;
    int           nprb;
    logic [31:0]  shift;
    logic [31:0]  layer_register [Layers];
    logic [5:0]   bias_errors;
    logic [127:0] bin_words [];
    logic [127:0] weights [];
    logic [47:0]  beats0 [];
    logic [47:0]  beats1 [];

    function int bin_count();
      return 12 * nprb;
    endfunction

    function int beat_count(int layer);
      return layer == 0 ? beats0.size() : beats1.size();
    endfunction

    function logic [47:0] beat(int layer, int index);
      return layer == 0 ? beats0[index] : beats1[index];
    endfunction

    function int modulation(int layer);
      return int'(layer_register[layer][1:0]);
    endfunction

    // Give beat 2 of a set the bench's own tag, so that a symbol can be sent more than once.
    function logic [127:0] weight_beat(int prb, int beat_index, int tag);
      logic [127:0] word = weights[3 * prb + beat_index];
      if (beat_index == 2) word[47:44] = tag[3:0];
      return word;
    endfunction
  endclass

  // the files of one case, as read
  logic [31:0]  config_lines [1 + 4 * MaxSymbols];
  logic [31:0]  meta_lines [16 * MaxSymbols];
  logic [127:0] bin_lines [MaxBinLines];
  logic [127:0] weight_lines [MaxWeightLines];
  logic [47:0]  beat_lines [MaxBeatLines];

  // Read CASE_cfg, _meta, _bins, _wgt and _llr, and split them into symbols.
  function automatic int load_case_files(string directory, string case_name, ref fulton_case symbols [$]);
    string prefix = {directory, "/", case_name};
    int count;

    foreach (config_lines[i]) config_lines[i] = 'x;
    foreach (meta_lines[i]) meta_lines[i] = 'x;
    foreach (bin_lines[i]) bin_lines[i] = 'x;
    foreach (weight_lines[i]) weight_lines[i] = 'x;
    foreach (beat_lines[i]) beat_lines[i] = 'x;
    $readmemh({prefix, "_cfg.hex"}, config_lines);
    $readmemh({prefix, "_meta.hex"}, meta_lines);
    $readmemh({prefix, "_bins.hex"}, bin_lines);
    $readmemh({prefix, "_wgt.hex"}, weight_lines);
    $readmemh({prefix, "_llr.hex"}, beat_lines);
    if ($isunknown(config_lines[0])) return -1;
    count = int'(config_lines[0]);
    if (count < 1 || count > MaxSymbols) return -1;

    for (int index = 0; index < count; index++) begin
      fulton_case c = new();
      logic [31:0] meta [16];
      int bin_line;
      int weight_line;
      int beat_line;
      for (int word = 0; word < 16; word++) meta[word] = meta_lines[16 * index + word];
      if ($isunknown(meta[0]) || $isunknown(config_lines[4 * index + 4])) return -1;

      // configuration
      c.name = $sformatf("%s/%0d", case_name, index);
      c.nprb = int'(meta[0]);
      if (!allowed_nprb(c.nprb) || config_lines[4 * index + 1] != meta[0]) return -1;
      c.shift = config_lines[4 * index + 2];
      c.layer_register[0] = config_lines[4 * index + 3];
      c.layer_register[1] = config_lines[4 * index + 4];
      c.bias_errors = {meta[4][1:0], 4'b0000};

      // stimulus and expected beats
      bin_line = int'(meta[5]);
      weight_line = int'(meta[6]);
      beat_line = int'(meta[7]);
      c.bin_words = new[c.bin_count()];
      foreach (c.bin_words[i]) c.bin_words[i] = bin_lines[bin_line + i];
      c.weights = new[3 * c.nprb];
      foreach (c.weights[i]) c.weights[i] = weight_lines[weight_line + i];
      c.beats0 = new[int'(meta[2])];
      foreach (c.beats0[i]) c.beats0[i] = beat_lines[beat_line + i];
      c.beats1 = new[int'(meta[3])];
      foreach (c.beats1[i]) c.beats1[i] = beat_lines[beat_line + c.beats0.size() + i];
      if ($isunknown(c.bin_words[c.bin_count() - 1]) || $isunknown(c.weights[3 * c.nprb - 1])
          || $isunknown(c.beats1[c.beats1.size() - 1])) return -1;
      symbols.push_back(c);
    end
    return count;
  endfunction

  // small generator for delays and ready patterns, the same in every simulator
  class prng;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction
  endclass

endpackage
