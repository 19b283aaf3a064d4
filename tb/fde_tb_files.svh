// Case files and the frame record

localparam int RESET_NONE = 0;
localparam int RESET_CORE = 1;
localparam int RESET_FABRIC = 2;

class Frame;
  string id;
  int cir_delay = 0;
  bit expect_symbols = 1'b0;
  logic [58:0] beats[$];
  logic [29:0] taps[$];
  logic [27:0] symbols[$];

  bit [2:0] chan = 3'd0;
  bit accepted = 1'b0;
  int reset_kind = RESET_NONE;
  int reset_beat = 0;

  int beats_taken = 0;
  longint taken_cycle = 0;
  bit first_taken = 1'b0;
  longint first_cycle = 0;
  longint last_cycle = 0;
  bit burst_done = 1'b0;
  bit aborted = 1'b0;
  int mismatches = 0;
endclass

// A CIR on its way: a frame's own, offered from that frame's first beat, or one that a
// cir event offers ahead of the next frame's own. Delays count from the anchor frame's
// first beat; a negative delay offers the CIR that long before the anchor's burst.
class CirOffer;
  string id;
  int delay = 0;
  bit own = 1'b1;
  Frame anchor = null;
  logic [29:0] taps[$];
endclass

logic [63:0] file_values[$];

// Reads one hex value a line; blank lines and lines starting with # or // are
// skipped.
function automatic int read_hex_file(string path);
  int fd;
  int unparsed;
  string line;
  logic [63:0] value;

  file_values.delete();
  fd = $fopen(path, "r");
  if (fd == 0)
    return -1;
  unparsed = 0;
  while (!$feof(fd)) begin
    line = "";
    if ($fgets(line, fd) == 0)
      break;
    if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == "\r")
      continue;
    if (line.len() >= 2 && line.substr(0, 1) == "//")
      continue;
    if ($sscanf(line, "%h", value) == 1)
      file_values.push_back(value);
    else
      unparsed++;
  end
  $fclose(fd);
  if (unparsed > 0)
    fail($sformatf("%s: %0d lines not read", path, unparsed));
  return file_values.size();
endfunction

function automatic string case_path(string name);
  return $sformatf("%s/%s/%s", cases_root, test_name, name);
endfunction

// Loads frame_ID.beats, .cir and .syms; a missing .cir means no CIR is sent.
function automatic bit load_frame(Frame f);
  int count;

  count = read_hex_file(case_path($sformatf("frame_%s.beats", f.id)));
  if (count <= 0) begin
    fail($sformatf("frame %s: no beats in %s", f.id, case_path($sformatf("frame_%s.beats", f.id))));
    return 1'b0;
  end
  foreach (file_values[k])
    f.beats.push_back(file_values[k][58:0]);

  count = read_hex_file(case_path($sformatf("frame_%s.cir", f.id)));
  foreach (file_values[k])
    f.taps.push_back(file_values[k][29:0]);

  if (f.expect_symbols) begin
    count = read_hex_file(case_path($sformatf("frame_%s.syms", f.id)));
    if (count != POINTS) begin
      fail($sformatf("frame %s: %0d expected symbols, not %0d", f.id, count, POINTS));
      return 1'b0;
    end
    foreach (file_values[k])
      f.symbols.push_back(file_values[k][27:0]);
  end
  return 1'b1;
endfunction
