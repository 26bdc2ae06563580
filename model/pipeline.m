const
  CHANNELS: 2;
  VERSIONS: 4;                   -- ghost update count per channel, modular
  HEADER_WAIT: 4;                -- a header waits at most 3 cycles at entry
  FORWARD_SOURCES: 2;            -- 2 compares stages 4 and 5, 1 stage 4 alone, 0 none
  ENTRY_RULE: true;              -- false lets an entry read in a cycle taken by a write-back

type
  channel_t: 0..CHANNELS-1;
  offer_t: 0..CHANNELS;          -- 0 nothing new, else channel + 1
  version_t: 0..VERSIONS-1;
  kind_t: enum { HEADER, CONFIGURATION, SCAN };

  entry_t: record
    valid: boolean;
    kind: kind_t;
    channel: channel_t;
    expected: version_t;         -- ghost, version left by the entries before it in entry order
    result: version_t;           -- from stage 4 on
  end;

  request_t: record
    valid: boolean;
    channel: channel_t;
  end;

var
  memory: array [channel_t] of version_t;
  reference: array [channel_t] of version_t;      -- ghost, one-at-a-time execution
  stage: array [1..5] of entry_t;                 -- stage 0 is the entry choice itself
  macro_output: version_t;
  read_data: version_t;
  header: request_t;
  configuration: request_t;
  scan: request_t;
  header_wait: 0..HEADER_WAIT;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.kind;
  undefine e.channel;
  undefine e.expected;
  undefine e.result;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.channel;
end;

procedure take(var r: request_t; k: kind_t; var e: entry_t);
begin
  e.valid := true;
  e.kind := k;
  e.channel := r.channel;
  clear_request(r);
end;

startstate "initialized"
begin
  for c: channel_t do
    memory[c] := 0;
    reference[c] := 0;
  endfor;
  for i := 1 to 5 do
    clear_entry(stage[i]);
  endfor;
  undefine macro_output;
  undefine read_data;
  clear_request(header);
  clear_request(configuration);
  clear_request(scan);
  header_wait := 0;
end;

-- One clock cycle. A request of each kind may arrive in any cycle for either channel and waits
-- at entry until it is taken.
ruleset new_header: offer_t; new_configuration: offer_t; new_scan: offer_t do
rule "cycle"
  true
==>
var
  word: version_t;
  entering: entry_t;
  next_macro_output: version_t;
  next_read_data: version_t;
  next_memory: array [channel_t] of version_t;
begin
  -- SRAM PORT
  if stage[1].valid & stage[4].valid then
    error "read and write-back in the same SRAM cycle";
  endif;
  next_memory := memory;
  if stage[4].valid then
    next_memory[stage[4].channel] := stage[4].result;
  endif;
  if stage[1].valid then
    next_macro_output := memory[stage[1].channel];
  else
    undefine next_macro_output;
  endif;
  if stage[2].valid then
    next_read_data := macro_output;
  else
    undefine next_read_data;
  endif;

  -- UPDATE STAGE
  if stage[3].valid then
    word := read_data;
    if FORWARD_SOURCES >= 2 & stage[5].valid then
      if stage[5].channel = stage[3].channel then
        word := stage[5].result;
      endif;
    endif;
    if FORWARD_SOURCES >= 1 & stage[4].valid then
      if stage[4].channel = stage[3].channel then
        word := stage[4].result;
      endif;
    endif;
    if word != stage[3].expected then
      error "update stage works on a stale word";
    endif;
    stage[3].result := (word + 1) % VERSIONS;
  endif;

  -- ENTRY, header before configuration before scan
  clear_entry(entering);
  if !(ENTRY_RULE & stage[3].valid) then
    if header.valid then
      take(header, HEADER, entering);
    elsif configuration.valid then
      take(configuration, CONFIGURATION, entering);
    elsif scan.valid then
      take(scan, SCAN, entering);
    endif;
  endif;
  if entering.valid then
    entering.expected := reference[entering.channel];
    reference[entering.channel] := (reference[entering.channel] + 1) % VERSIONS;
  endif;
  if header.valid then
    assert header_wait + 1 < HEADER_WAIT "header waits too long at entry";
    header_wait := header_wait + 1;
  else
    header_wait := 0;
  endif;

  -- CLOCK EDGE
  memory := next_memory;
  stage[5] := stage[4];
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := entering;
  if isundefined(next_macro_output) then
    undefine macro_output;
  else
    macro_output := next_macro_output;
  endif;
  if isundefined(next_read_data) then
    undefine read_data;
  else
    read_data := next_read_data;
  endif;

  -- NEW REQUESTS
  if new_header != 0 & !header.valid then
    header.valid := true;
    header.channel := new_header - 1;
  endif;
  if new_configuration != 0 & !configuration.valid then
    configuration.valid := true;
    configuration.channel := new_configuration - 1;
  endif;
  if new_scan != 0 & !scan.valid then
    scan.valid := true;
    scan.channel := new_scan - 1;
  endif;
end;
end;

invariant "memory holds the one-at-a-time result once the pipeline is empty"
  (!stage[1].valid & !stage[2].valid & !stage[3].valid & !stage[4].valid) ->
  forall c: channel_t do memory[c] = reference[c] endforall;

liveness "configuration is taken"
  !configuration.valid;

liveness "scan is taken"
  !scan.valid;
