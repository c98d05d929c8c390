-- ----------------------------------------------------------------------------
-- nr_messages.m: word ordering, credits and link resets
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  PORTS         : 2;
  DOMAINS       : 2;
  QUEUE_DEPTH   : 2;
  FIFO_DEPTH    : 2;
  IG_DEPTH      : 2;
  WORDS         : 2;    -- words each lagged link partner sends
  RESETS        : 1;    -- retrains of each link side
  LONG_RESET    : true; -- a side leaves reset only after the other side saw it
  LAGGED_PORTS  : 1;    -- ports below this one have lagging crossings and resets
  EAGER_WORDS   : 1;    -- words each other link partner sends

type
  Port      : 0..PORTS-1;
  Domain    : 0..DOMAINS-1;
  Sequence  : 0..WORDS-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  QueuePtr  : 0..2*QUEUE_DEPTH-1;
  FifoIndex : 0..FIFO_DEPTH-1;
  FifoCount : 0..FIFO_DEPTH;
  FifoPtr   : 0..2*FIFO_DEPTH-1;
  IgIndex   : 0..IG_DEPTH-1;
  IgCount   : 0..IG_DEPTH;
  WordCount : 0..WORDS;
  ResetCount: 0..RESETS;
  Owed      : 0..4*FIFO_DEPTH;

  Word: record
    source  : Port;
    sequence: Sequence;
    domain  : Domain;
    target  : Port;
  end;

  Slot: record
    data: boolean;
    word: Word;
  end;

  -- receive FIFO, rx_clk writer and core_clk reader
  RxFifo: record
    entry       : array [FifoIndex] of Word;
    write_alive : boolean;
    write_ptr   : FifoPtr;
    read_seen   : FifoPtr;
    read_ptr    : FifoPtr;
    write_seen  : FifoPtr;
    alive_seen  : boolean;
    resets      : ResetCount;
  end;

  -- transmit FIFO, core_clk writer and tx_clk reader
  TxFifo: record
    entry       : array [FifoIndex] of Slot;
    write_ptr   : FifoPtr;
    read_seen   : FifoPtr;
    alive_seen  : boolean;
    owed        : Owed;
    read_alive  : boolean;
    read_ptr    : FifoPtr;
    write_seen  : FifoPtr;
    resets      : ResetCount;
  end;

  Queue: record
    entry    : array [QueueIndex] of Word;
    write_ptr: QueuePtr;
    read_ptr : QueuePtr;
  end;

var
  -- link partners and delivery record
  sent       : array [Port] of WordCount;
  delivered  : array [Port] of array [Domain] of array [Port] of WordCount;

  -- partitions
  rx         : array [Port] of RxFifo;
  tx         : array [Port] of TxFifo;
  ig_credits : array [Port] of IgCount;
  ig_returns : array [Port] of IgCount;
  eg_returns : array [Port] of FifoCount;

  -- top
  head       : array [Port] of array [IgIndex] of Word;
  head_count : array [Port] of IgCount;
  queue      : array [Domain] of array [Port] of Queue;
  eg_credits : array [Port] of FifoCount;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function fifo_used(write_ptr: FifoPtr; read_ptr: FifoPtr): FifoPtr;
begin
  return (write_ptr + 2*FIFO_DEPTH - read_ptr) % (2*FIFO_DEPTH);
end;

function queue_used(d: Domain; p: Port): QueuePtr;
begin
  return (queue[d][p].write_ptr + 2*QUEUE_DEPTH - queue[d][p].read_ptr) % (2*QUEUE_DEPTH);
end;

function requests(p: Port; d: Domain): boolean;
begin
  return head_count[p] > 0
       & head[p][0].domain = d
       & queue_used(d, head[p][0].target) < QUEUE_DEPTH;
end;

procedure pop_head(p: Port);
begin
  for i: 0..IG_DEPTH-2 do
    head[p][i] := head[p][i+1];
  endfor;
  undefine head[p][IG_DEPTH-1];
  head_count[p] := head_count[p] - 1;
  assert ig_returns[p] < IG_DEPTH "ingress credit returned twice";
  ig_returns[p] := ig_returns[p] + 1;
end;

-- egress slot reaching the partition (eg_valid)
procedure egress_slot(p: Port; data: boolean; w: Word);
begin
  if tx[p].alive_seen then
    assert fifo_used(tx[p].write_ptr, tx[p].read_seen) < FIFO_DEPTH "egress slot into a full transmit FIFO";
    tx[p].entry[tx[p].write_ptr % FIFO_DEPTH].data := data;
    if data then
      tx[p].entry[tx[p].write_ptr % FIFO_DEPTH].word := w;
    else
      undefine tx[p].entry[tx[p].write_ptr % FIFO_DEPTH].word;
    endif;
    tx[p].write_ptr := (tx[p].write_ptr + 1) % (2*FIFO_DEPTH);
  else
    tx[p].owed := tx[p].owed + 1;
  endif;
end;

-- Crossings and credit returns of the other ports complete at once, to keep
-- states down. Their words still collide with the lagged port at the top.
procedure settle();
begin
  for p: Port do
    if p >= LAGGED_PORTS then
      rx[p].read_seen := rx[p].read_ptr;
      rx[p].write_seen := rx[p].write_ptr;
      ig_credits[p] := ig_credits[p] + ig_returns[p];
      ig_returns[p] := 0;
      tx[p].owed := tx[p].owed + fifo_used(tx[p].read_ptr, tx[p].read_seen);
      tx[p].read_seen := tx[p].read_ptr;
      tx[p].write_seen := tx[p].write_ptr;
      eg_credits[p] := eg_credits[p] + eg_returns[p] + tx[p].owed;
      eg_returns[p] := 0;
      tx[p].owed := 0;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  for p: Port do
    sent[p] := 0;
    for d: Domain do
      for q: Port do
        delivered[p][d][q] := 0;
      endfor;
    endfor;

    undefine rx[p].entry;
    rx[p].write_alive := true;
    rx[p].write_ptr := 0;
    rx[p].read_seen := 0;
    rx[p].read_ptr := 0;
    rx[p].write_seen := 0;
    rx[p].alive_seen := true;
    rx[p].resets := 0;

    undefine tx[p].entry;
    tx[p].write_ptr := 0;
    tx[p].read_seen := 0;
    tx[p].alive_seen := true;
    tx[p].owed := 0;
    tx[p].read_alive := true;
    tx[p].read_ptr := 0;
    tx[p].write_seen := 0;
    tx[p].resets := 0;

    ig_credits[p] := IG_DEPTH;
    ig_returns[p] := 0;
    eg_returns[p] := 0;
    undefine head[p];
    head_count[p] := 0;
    eg_credits[p] := FIFO_DEPTH;
  endfor;
  for d: Domain do
    for q: Port do
      undefine queue[d][q].entry;
      queue[d][q].write_ptr := 0;
      queue[d][q].read_ptr := 0;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Link partner and receive FIFO writer (rx_clk)
-- ----------------------------------------------------------------------------
ruleset p: Port; d: Domain; q: Port do
  rule "link partner sends a word"
    sent[p] < (p < LAGGED_PORTS ? WORDS : EAGER_WORDS) & rx[p].write_alive
  ==>
  var w: Word;
  begin
    w.source := p;
    w.sequence := sent[p];
    w.domain := d;
    w.target := q;
    sent[p] := sent[p] + 1;
    if fifo_used(rx[p].write_ptr, rx[p].read_seen) < FIFO_DEPTH then
      rx[p].entry[rx[p].write_ptr % FIFO_DEPTH] := w;
      rx[p].write_ptr := (rx[p].write_ptr + 1) % (2*FIFO_DEPTH);
    endif;
    settle();
  end;
end;

ruleset p: Port do
  rule "rx side enters reset"
    p < LAGGED_PORTS & rx[p].write_alive & rx[p].resets < RESETS
  ==>
  begin
    rx[p].write_alive := false;
    rx[p].write_ptr := 0;
    rx[p].read_seen := 0;
    rx[p].resets := rx[p].resets + 1;
    settle();
  end;

  rule "rx side leaves reset"
    !rx[p].write_alive & (!LONG_RESET | !rx[p].alive_seen)
  ==>
  begin
    rx[p].write_alive := true;
    settle();
  end;

  rule "rx read pointer reaches writer"
    rx[p].write_alive & rx[p].read_seen != rx[p].read_ptr
  ==>
  begin
    rx[p].read_seen := rx[p].read_ptr;
    settle();
  end;

-- ----------------------------------------------------------------------------
-- Receive FIFO reader and ingress credit (partition core_clk)
-- ----------------------------------------------------------------------------
  rule "rx alive reaches reader"
    rx[p].alive_seen != rx[p].write_alive
  ==>
  begin
    rx[p].alive_seen := rx[p].write_alive;
    if !rx[p].alive_seen then
      rx[p].read_ptr := 0;
    else
      -- the pointer path is one stage longer, so it shows a value from after the reset
      rx[p].write_seen := 0;
    endif;
    settle();
  end;

  rule "rx write pointer reaches reader"
    rx[p].alive_seen & rx[p].write_alive & rx[p].write_seen != rx[p].write_ptr
  ==>
  begin
    rx[p].write_seen := rx[p].write_ptr;
    settle();
  end;

  rule "partition sends a word to the top"
    rx[p].alive_seen & rx[p].write_seen != rx[p].read_ptr & ig_credits[p] > 0
  ==>
  begin
    assert fifo_used(rx[p].write_seen, rx[p].read_ptr) <= FIFO_DEPTH "reader sees more than the FIFO holds";
    assert head_count[p] < IG_DEPTH "word reaches a full ingress buffer";
    head[p][head_count[p]] := rx[p].entry[rx[p].read_ptr % FIFO_DEPTH];
    -- a read entry is left undefined, so that reading it again is reported
    undefine rx[p].entry[rx[p].read_ptr % FIFO_DEPTH];
    head_count[p] := head_count[p] + 1;
    rx[p].read_ptr := (rx[p].read_ptr + 1) % (2*FIFO_DEPTH);
    ig_credits[p] := ig_credits[p] - 1;
    settle();
  end;

  rule "ingress credit reaches partition"
    ig_returns[p] > 0
  ==>
  begin
    assert ig_credits[p] < IG_DEPTH "ingress credit overflow";
    ig_returns[p] := ig_returns[p] - 1;
    ig_credits[p] := ig_credits[p] + 1;
    settle();
  end;

-- ----------------------------------------------------------------------------
-- Top ingress
-- ----------------------------------------------------------------------------
  rule "head dropped at a full queue"
    head_count[p] > 0 & queue_used(head[p][0].domain, head[p][0].target) = QUEUE_DEPTH
  ==>
  begin
    pop_head(p);
    settle();
  end;
end;

-- Timestamps are free, so any requester can be the oldest. The reference rule
-- itself is checked in the pipeline model.
ruleset d: Domain; chosen: Port do
  rule "domain write grant"
    requests(chosen, d)
  ==>
  var w: Word;
  begin
    w := head[chosen][0];
    queue[d][w.target].entry[queue[d][w.target].write_ptr % QUEUE_DEPTH] := w;
    queue[d][w.target].write_ptr := (queue[d][w.target].write_ptr + 1) % (2*QUEUE_DEPTH);
    pop_head(chosen);
    settle();
  end;
end;

-- ----------------------------------------------------------------------------
-- Top egress, any route table
-- ----------------------------------------------------------------------------
ruleset p: Port; d: Domain do
  rule "egress sends a data slot"
    eg_credits[p] > 0 & queue_used(d, p) > 0
  ==>
  var w: Word;
  begin
    w := queue[d][p].entry[queue[d][p].read_ptr % QUEUE_DEPTH];
    undefine queue[d][p].entry[queue[d][p].read_ptr % QUEUE_DEPTH];
    queue[d][p].read_ptr := (queue[d][p].read_ptr + 1) % (2*QUEUE_DEPTH);
    eg_credits[p] := eg_credits[p] - 1;
    egress_slot(p, true, w);
    settle();
  end;
end;

ruleset p: Port do
  rule "egress credit reaches top"
    eg_returns[p] > 0
  ==>
  begin
    assert eg_credits[p] < FIFO_DEPTH "egress credit overflow";
    eg_returns[p] := eg_returns[p] - 1;
    eg_credits[p] := eg_credits[p] + 1;
    settle();
  end;

-- ----------------------------------------------------------------------------
-- Transmit FIFO writer and egress credit (partition core_clk)
-- ----------------------------------------------------------------------------
  rule "tx alive reaches writer"
    tx[p].alive_seen != tx[p].read_alive
  ==>
  begin
    tx[p].alive_seen := tx[p].read_alive;
    if !tx[p].alive_seen then
      tx[p].owed := tx[p].owed + fifo_used(tx[p].write_ptr, tx[p].read_seen);
      tx[p].write_ptr := 0;
    else
      -- the pointer path is one stage longer, so it shows a value from after the reset
      tx[p].read_seen := 0;
    endif;
    settle();
  end;

  rule "tx read pointer reaches writer"
    tx[p].alive_seen & tx[p].read_alive & tx[p].read_seen != tx[p].read_ptr
  ==>
  begin
    assert fifo_used(tx[p].read_ptr, tx[p].read_seen) <= fifo_used(tx[p].write_ptr, tx[p].read_seen) "read pointer passes write pointer";
    tx[p].owed := tx[p].owed + fifo_used(tx[p].read_ptr, tx[p].read_seen);
    tx[p].read_seen := tx[p].read_ptr;
    settle();
  end;

  rule "partition returns an egress credit"
    tx[p].owed > 0
  ==>
  begin
    assert eg_returns[p] < FIFO_DEPTH "egress credit returned twice";
    tx[p].owed := tx[p].owed - 1;
    eg_returns[p] := eg_returns[p] + 1;
    settle();
  end;

-- ----------------------------------------------------------------------------
-- Transmit FIFO reader and framer (tx_clk)
-- ----------------------------------------------------------------------------
  rule "tx side enters reset"
    p < LAGGED_PORTS & tx[p].read_alive & tx[p].resets < RESETS
  ==>
  begin
    tx[p].read_alive := false;
    tx[p].read_ptr := 0;
    tx[p].write_seen := 0;
    tx[p].resets := tx[p].resets + 1;
    settle();
  end;

  rule "tx side leaves reset"
    !tx[p].read_alive & (!LONG_RESET | !tx[p].alive_seen)
  ==>
  begin
    tx[p].read_alive := true;
    settle();
  end;

  rule "tx write pointer reaches reader"
    tx[p].read_alive & tx[p].write_seen != tx[p].write_ptr
  ==>
  begin
    tx[p].write_seen := tx[p].write_ptr;
    settle();
  end;

  rule "framer sends a slot"
    tx[p].read_alive & tx[p].read_ptr != tx[p].write_seen
  ==>
  var s: Slot;
  begin
    assert fifo_used(tx[p].write_seen, tx[p].read_ptr) <= FIFO_DEPTH "framer sees more than the FIFO holds";
    s := tx[p].entry[tx[p].read_ptr % FIFO_DEPTH];
    undefine tx[p].entry[tx[p].read_ptr % FIFO_DEPTH];
    tx[p].read_ptr := (tx[p].read_ptr + 1) % (2*FIFO_DEPTH);
    if s.data then
      alias w: s.word do
        assert w.target = p "word sent on a wrong port";
        assert w.sequence < sent[w.source] "word never sent";
        assert w.sequence >= delivered[w.source][w.domain][p] "word duplicated or out of order";
        delivered[w.source][w.domain][p] := w.sequence + 1;
      endalias;
    endif;
    settle();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "ingress credits conserved"
  forall p: Port do
    ig_credits[p] + ig_returns[p] + head_count[p] = IG_DEPTH
  endforall;

invariant "egress credits conserved"
  forall p: Port do
    eg_credits[p] + eg_returns[p] + tx[p].owed
      + (tx[p].alive_seen ? fifo_used(tx[p].write_ptr, tx[p].read_seen) : 0) = FIFO_DEPTH
  endforall;

invariant "queues within depth"
  forall d: Domain do forall p: Port do
    queue_used(d, p) <= QUEUE_DEPTH
  endforall endforall;

invariant "receive reader owns only written entries"
  forall p: Port do
    rx[p].write_alive & rx[p].alive_seen
      -> fifo_used(rx[p].write_seen, rx[p].read_ptr) <= fifo_used(rx[p].write_ptr, rx[p].read_ptr)
       & fifo_used(rx[p].write_ptr, rx[p].read_seen) <= FIFO_DEPTH
       & fifo_used(rx[p].read_ptr, rx[p].read_seen) <= fifo_used(rx[p].write_ptr, rx[p].read_seen)
  endforall;

invariant "transmit reader owns only written entries"
  forall p: Port do
    tx[p].read_alive & tx[p].alive_seen
      -> fifo_used(tx[p].write_seen, tx[p].read_ptr) <= fifo_used(tx[p].write_ptr, tx[p].read_ptr)
       & fifo_used(tx[p].write_ptr, tx[p].read_seen) <= FIFO_DEPTH
       & fifo_used(tx[p].read_ptr, tx[p].read_seen) <= fifo_used(tx[p].write_ptr, tx[p].read_seen)
  endforall;

-- Traffic is bounded and every retrain is counted, so the state graph has no
-- cycle apart from the rule below. A state without an enabled rule is a
-- deadlock, and the rule below is enabled only once everything has drained.
function drained(): boolean;
begin
  return forall p: Port do
           sent[p] = (p < LAGGED_PORTS ? WORDS : EAGER_WORDS)
           & head_count[p] = 0
           & rx[p].write_alive & rx[p].alive_seen & rx[p].write_seen = rx[p].read_ptr
           & tx[p].read_alive & tx[p].alive_seen & tx[p].write_seen = tx[p].read_ptr
           & eg_credits[p] = FIFO_DEPTH
           & ig_credits[p] = IG_DEPTH
           & forall d: Domain do queue_used(d, p) = 0 endforall
         endforall;
end;

rule "traffic drained"
  drained()
==>
begin
end;
