-- ----------------------------------------------------------------------------
-- nr_pipeline.m: ingress grant and egress read cycles
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  INPUTS      : 2;
  OUTPUTS     : 2;
  DOMAINS     : 2;
  QUEUE_DEPTH : 1;
  STAMPS      : 4;    -- timestamp modulus
  SLOTS       : 2;    -- route table frame
  HEAD        : 0;
  NEXT        : 1;

type
  Input      : 0..INPUTS-1;
  Output     : 0..OUTPUTS-1;
  Domain     : 0..DOMAINS-1;
  Stamp      : 0..STAMPS-1;
  Position   : HEAD..NEXT;
  Count      : 0..2;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueuePtr   : 0..2*QUEUE_DEPTH-1;
  Rank       : 0..2*INPUTS-1;                 -- wait order of the words held, 0 is the latest
  Kind       : 0..STAMPS+1;                   -- none, domain 0 with a stamp, domain 1
  Arrival    : 0..(STAMPS+2)*(STAMPS+2)-1;    -- one kind per input
  Entry      : 0..DOMAINS;                    -- 0 is an idle slot
  Slot       : 0..SLOTS-1;

  Word: record
    domain: Domain;
    target: Output;
    stamp : Stamp;
  end;

  Buffer: record
    word  : array [Position] of Word;
    rank  : array [Position] of Rank;
    count : Count;
    fresh : boolean;    -- head not present in the previous cycle
  end;

  Queue: record
    write_ptr: QueuePtr;
    read_ptr : QueuePtr;
    written  : array [QueueIndex] of boolean;
  end;

  Access: record
    valid : boolean;
    domain: Domain;
    output: Output;
    index : QueueIndex;
  end;

var
  -- ingress
  buffer      : array [Input] of Buffer;
  older       : array [Position] of array [Input] of array [Position] of array [Input] of boolean;
  popped      : array [Input] of boolean;
  reference   : array [Domain] of Stamp;
  compared_ref: array [Domain] of Stamp;
  write_rr    : array [Domain] of Input;
  write_req   : array [Domain] of Access;

  -- domain buffers
  queue       : array [Domain] of array [Output] of Queue;

  -- egress
  route       : array [Output] of array [Slot] of Entry;
  slot        : array [Output] of Slot;
  waiting     : array [Output] of Entry;
  lost_reads  : array [Output] of 0..OUTPUTS;
  read_rr     : array [Domain] of Output;
  read_req    : array [Domain] of Access;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function used(d: Domain; o: Output): QueuePtr;
begin
  return (queue[d][o].write_ptr + 2*QUEUE_DEPTH - queue[d][o].read_ptr) % (2*QUEUE_DEPTH);
end;

function distance(s: Stamp; r: Stamp): Stamp;
begin
  return (s + STAMPS - r) % STAMPS;
end;

-- Words age together, so the order of their waits is all that the rows need.
-- The ranks are kept dense, and equal ranks mean the same arrival cycle.
function age_older(da: Stamp; ra: Rank; db: Stamp; rb: Rank): boolean;
begin
  return da < db | (da = db & ra > rb);
end;

procedure compress_ranks();
var smaller: 0..2*INPUTS;
var seen   : boolean;
var rank   : array [Input] of array [Position] of Rank;
begin
  for i: Input do for p: Position do
    if buffer[i].count > p then
      smaller := 0;
      for r: Rank do
        seen := false;
        for j: Input do for q: Position do
          if buffer[j].count > q & buffer[j].rank[q] = r then
            seen := true;
          endif;
        endfor endfor;
        if seen & r < buffer[i].rank[p] then
          smaller := smaller + 1;
        endif;
      endfor;
      rank[i][p] := smaller;
    endif;
  endfor endfor;
  for i: Input do for p: Position do
    if buffer[i].count > p then
      buffer[i].rank[p] := rank[i][p];
    else
      undefine buffer[i].rank[p];
    endif;
  endfor endfor;
end;

function ready(i: Input): boolean;
begin
  return buffer[i].count > 0 & !buffer[i].fresh;
end;

function requests(i: Input; d: Domain): boolean;
begin
  return ready(i)
       & buffer[i].word[HEAD].domain = d
       & used(d, buffer[i].word[HEAD].target) < QUEUE_DEPTH;
end;

-- registered comparison of the current heads, row chosen by the last pops
function head_older(a: Input; b: Input): boolean;
var row_a: Position;
var row_b: Position;
begin
  row_a := popped[a] ? NEXT : HEAD;
  row_b := popped[b] ? NEXT : HEAD;
  return older[row_a][a][row_b][b];
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
-- Both route tables hold domain 0 then domain 1, so the two output ports
-- collide at domain 0's read port until a lost request shifts one of them.
startstate
begin
  for o: Output do
    route[o][0] := 1;
    route[o][1] := 2;
  endfor;
  for i: Input do
    undefine buffer[i].word;
    undefine buffer[i].rank;
    buffer[i].count := 0;
    buffer[i].fresh := false;
    popped[i] := false;
  endfor;
  undefine older;
  for d: Domain do
    reference[d] := STAMPS / 2;
    compared_ref[d] := STAMPS / 2;
    write_rr[d] := 0;
    read_rr[d] := 0;
    write_req[d].valid := false;
    undefine write_req[d].domain;
    undefine write_req[d].output;
    undefine write_req[d].index;
    read_req[d].valid := false;
    undefine read_req[d].domain;
    undefine read_req[d].output;
    undefine read_req[d].index;
    for o: Output do
      queue[d][o].write_ptr := 0;
      queue[d][o].read_ptr := 0;
      for k: QueueIndex do
        queue[d][o].written[k] := false;
      endfor;
    endfor;
  endfor;
  for o: Output do
    slot[o] := 0;
    waiting[o] := 0;
    lost_reads[o] := 0;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One core cycle, with a new word or none on each input
-- ----------------------------------------------------------------------------
-- Input i feeds output i mod OUTPUTS, and domain 1 words carry stamp 0, to
-- keep states down. Domain 0 holds the timestamp contest, and domain 1 words
-- always tie on the stamp, so their waits decide.
ruleset arrival: Arrival do
  rule "core cycle"
    true
  ==>
  var pop         : array [Input] of boolean;
  var read_grant  : array [Output] of boolean;
  var request_dom : array [Output] of Entry;
  var winner      : Input;
  var found       : boolean;
  var best        : Stamp;
  var next_ref    : array [Domain] of Stamp;
  var new_word    : Word;
  var kind        : Kind;
  var arrived     : boolean;
  var first_read  : Output;
  var start_write : array [Domain] of array [Output] of QueuePtr;
  begin
    for i: Input do
      pop[i] := false;
    endfor;

    -- the egress sees the write pointers of the cycle start
    for d: Domain do
      for o: Output do
        start_write[d][o] := queue[d][o].write_ptr;
      endfor;
    endfor;

    -- domain buffer accesses registered last cycle
    for d: Domain do
      assert !(write_req[d].valid & read_req[d].valid
               & write_req[d].output = read_req[d].output
               & write_req[d].index = read_req[d].index) "write and read of one entry at one edge";
      if write_req[d].valid then
        alias q: queue[d][write_req[d].output] do
          assert !q.written[write_req[d].index] "write over an unread entry";
          q.written[write_req[d].index] := true;
        endalias;
      endif;
      if read_req[d].valid then
        alias q: queue[d][read_req[d].output] do
          assert q.written[read_req[d].index] "read before the entry was written";
          q.written[read_req[d].index] := false;
        endalias;
      endif;
    endfor;

    -- ingress drops: a ready head whose queue is full
    for i: Input do
      if ready(i) & used(buffer[i].word[HEAD].domain, buffer[i].word[HEAD].target) = QUEUE_DEPTH then
        pop[i] := true;
      endif;
    endfor;

    -- ingress grants, one per domain
    for d: Domain do
      next_ref[d] := reference[d];
      found := false;
      best := STAMPS-1;
      for i: Input do
        if requests(i, d) then
          -- registered rows must describe exactly the heads present now
          for j: Input do
            if j != i & requests(j, d) then
              assert head_older(i, j)
                   = age_older(distance(buffer[i].word[HEAD].stamp, compared_ref[d]), buffer[i].rank[HEAD],
                               distance(buffer[j].word[HEAD].stamp, compared_ref[d]), buffer[j].rank[HEAD])
                     "stale comparison row";
            endif;
          endfor;
          if distance(buffer[i].word[HEAD].stamp, compared_ref[d]) <= best then
            best := distance(buffer[i].word[HEAD].stamp, compared_ref[d]);
            found := true;
          endif;
        endif;
      endfor;
      if found then
        -- winner from the registered rows: no requester strictly older by stamp,
        -- then by wait, and round robin between equal stamps and equal waits
        found := false;
        for k: 0..INPUTS-1 do
          if !found then
            winner := (write_rr[d] + k) % INPUTS;
            if requests(winner, d)
               & !(exists j: Input do j != winner & requests(j, d) & head_older(j, winner) endexists) then
              found := true;
            endif;
          endif;
        endfor;
        assert found "domain with requesters grants nothing";
        assert distance(buffer[winner].word[HEAD].stamp, compared_ref[d]) = best "grant is not the oldest head";
        assert !(exists j: Input do
                   j != winner & requests(j, d)
                   & distance(buffer[j].word[HEAD].stamp, compared_ref[d]) = best
                   & buffer[j].rank[HEAD] > buffer[winner].rank[HEAD]
                 endexists) "grant is not the longest wait among equal stamps";
        pop[winner] := true;
        write_rr[d] := (winner + 1) % INPUTS;
        next_ref[d] := (buffer[winner].word[HEAD].stamp + STAMPS / 2) % STAMPS;
        alias o: buffer[winner].word[HEAD].target do
          write_req[d].valid := true;
          write_req[d].domain := d;
          write_req[d].output := o;
          write_req[d].index := queue[d][o].write_ptr % QUEUE_DEPTH;
          assert used(d, o) < QUEUE_DEPTH "write pointer passes read pointer";
          queue[d][o].write_ptr := (queue[d][o].write_ptr + 1) % (2*QUEUE_DEPTH);
        endalias;
      else
        write_req[d].valid := false;
        undefine write_req[d].domain;
        undefine write_req[d].output;
        undefine write_req[d].index;
      endif;
    endfor;

    -- egress requests: a waiting slot keeps its entry
    for o: Output do
      read_grant[o] := false;
      if waiting[o] != 0 then
        request_dom[o] := waiting[o];
      else
        request_dom[o] := route[o][slot[o]];
        slot[o] := (slot[o] + 1) % SLOTS;
        if request_dom[o] != 0 then
          if start_write[request_dom[o]-1][o] = queue[request_dom[o]-1][o].read_ptr then
            request_dom[o] := 0;
          endif;
        endif;
      endif;
    endfor;

    -- egress read grants, one per domain, round robin: both ports are live
    -- and never wait for credits, so they rank equal
    for d: Domain do
      found := false;
      for k: 0..OUTPUTS-1 do
        if !found then
          first_read := (read_rr[d] + k) % OUTPUTS;
          if request_dom[first_read] = d+1 then
            found := true;
          endif;
        endif;
      endfor;
      if found then
        read_grant[first_read] := true;
        read_rr[d] := (first_read + 1) % OUTPUTS;
        assert start_write[d][first_read] != queue[d][first_read].read_ptr "read pointer passes write pointer";
        read_req[d].valid := true;
        read_req[d].domain := d;
        read_req[d].output := first_read;
        read_req[d].index := queue[d][first_read].read_ptr % QUEUE_DEPTH;
        queue[d][first_read].read_ptr := (queue[d][first_read].read_ptr + 1) % (2*QUEUE_DEPTH);
      else
        read_req[d].valid := false;
        undefine read_req[d].domain;
        undefine read_req[d].output;
        undefine read_req[d].index;
      endif;
    endfor;
    for o: Output do
      waiting[o] := read_grant[o] ? 0 : request_dom[o];
      if waiting[o] = 0 then
        lost_reads[o] := 0;
      else
        assert lost_reads[o] < OUTPUTS - 1 "egress port starves at a read port";
        lost_reads[o] := lost_reads[o] + 1;
      endif;
    endfor;

    -- comparisons of this cycle's heads and next words, with this cycle's reference
    for pa: Position do for a: Input do for pb: Position do for b: Input do
      if a != b & buffer[a].count > pa & buffer[b].count > pb then
        older[pa][a][pb][b] :=
          age_older(distance(buffer[a].word[pa].stamp, reference[buffer[a].word[pa].domain]), buffer[a].rank[pa],
                    distance(buffer[b].word[pb].stamp, reference[buffer[a].word[pa].domain]), buffer[b].rank[pb]);
      else
        undefine older[pa][a][pb][b];
      endif;
    endfor endfor endfor endfor;
    for d: Domain do
      compared_ref[d] := reference[d];
      reference[d] := next_ref[d];
    endfor;

    -- rows that the next cycle does not select are left undefined to keep states down
    for pa: Position do for a: Input do for pb: Position do for b: Input do
      if (pa = NEXT) != pop[a] | (pb = NEXT) != pop[b] then
        undefine older[pa][a][pb][b];
      endif;
    endfor endfor endfor endfor;

    -- head replacement at the grant edge
    for i: Input do
      popped[i] := pop[i];
      if pop[i] then
        buffer[i].word[HEAD] := buffer[i].word[NEXT];
        if buffer[i].count > 1 then
          buffer[i].rank[HEAD] := buffer[i].rank[NEXT];
        else
          undefine buffer[i].rank[HEAD];
        endif;
        undefine buffer[i].word[NEXT];
        undefine buffer[i].rank[NEXT];
        buffer[i].count := buffer[i].count - 1;
        buffer[i].fresh := false;
      elsif buffer[i].count > 0 then
        buffer[i].fresh := false;
      endif;
      if buffer[i].count = 0 then
        buffer[i].fresh := false;
        undefine buffer[i].word;
        undefine buffer[i].rank;
      endif;
    endfor;
    compress_ranks();

    -- new words from the ig_ input flops, which wait less than every word held
    arrived := false;
    for i: Input do
      kind := (i = 0) ? arrival % (STAMPS+2) : arrival / (STAMPS+2);
      if kind != 0 & buffer[i].count < 2 then
        arrived := true;
      endif;
    endfor;
    if arrived then
      for i: Input do for p: Position do
        if buffer[i].count > p then
          buffer[i].rank[p] := buffer[i].rank[p] + 1;
        endif;
      endfor endfor;
    endif;
    for i: Input do
      kind := (i = 0) ? arrival % (STAMPS+2) : arrival / (STAMPS+2);
      if kind != 0 & buffer[i].count < 2 then
        new_word.target := i % OUTPUTS;
        if kind <= STAMPS then
          new_word.domain := 0;
          new_word.stamp := kind - 1;
        else
          new_word.domain := 1;
          new_word.stamp := 0;
        endif;
        buffer[i].word[buffer[i].count] := new_word;
        buffer[i].rank[buffer[i].count] := 0;
        if buffer[i].count = 0 then
          buffer[i].fresh := true;
        endif;
        buffer[i].count := buffer[i].count + 1;
      endif;
    endfor;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "queue pointers never pass each other"
  forall d: Domain do forall o: Output do
    used(d, o) <= QUEUE_DEPTH
  endforall endforall;
