-- ============================================================================
-- bank_pipeline.m : bank read-modify-write pipeline, one bank
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WORDS        : 2;
  QUEUE_DEPTH  : 3;
  LLR_MAX      : 1;
  ORDINALS     : 8;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Word     : scalarset(WORDS);
  Llr      : -LLR_MAX .. LLR_MAX;
  Wide     : -2 * LLR_MAX .. 2 * LLR_MAX;
  Ordinal  : 0 .. ORDINALS - 1;
  Fill     : 0 .. QUEUE_DEPTH;
  Command  : enum { Idle, Read, Write };
  Work     : 0 .. 7 * QUEUE_DEPTH + 21;

  -- An entry stands for a whole word with one byte, because every byte
  -- takes the same path and a clear mask bit adds zero.
  Entry : record
    word     : Word;
    llr      : Llr;
    ordinal  : Ordinal;
  end;

  Stage : record
    valid    : boolean;
    follow   : boolean;
    entry    : Entry;
    data     : Llr;
    count    : Ordinal;
  end;

  Sum : record
    valid    : boolean;
    word     : Word;
    data     : Llr;
    count    : Ordinal;
  end;

  Port : record
    command  : Command;
    word     : Word;
    data     : Llr;
    count    : Ordinal;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- The count fields are checking state only. Every entry carries the number
-- of earlier entries for its word that its base must already hold, and
-- every sum and read carries the number it holds. They are counted from the
-- word's content in memory, which is rebased to zero at each write, so the
-- checker keeps no absolute count.
var
  queue          : array [0 .. QUEUE_DEPTH - 1] of Entry;
  fill           : Fill;
  port           : Port;
  address_stage  : Stage;
  macro_stage    : Stage;
  combine_stage  : Stage;
  sum            : Sum;
  memory         : array [Word] of Llr;
  shadow         : array [Word] of Llr;
  shadow_count   : array [Word] of Ordinal;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function saturate(value : Wide) : Llr;
begin
  if value > LLR_MAX then
    return LLR_MAX;
  elsif value < -LLR_MAX then
    return -LLR_MAX;
  endif;
  return value;
end;

function next_ordinal(ordinal : Ordinal) : Ordinal;
begin
  return (ordinal + 1) % ORDINALS;
end;

procedure clear_stage(var stage : Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_sum(var target : Sum);
begin
  undefine target;
  target.valid := false;
end;

procedure clear_port();
begin
  undefine port;
  port.command := Idle;
end;

function shift(count : Ordinal; offset : Ordinal) : Ordinal;
begin
  return (count + ORDINALS - offset) % ORDINALS;
end;

procedure rebase_stage(var stage : Stage; word : Word; offset : Ordinal);
begin
  if stage.valid & stage.entry.word = word then
    stage.entry.ordinal := shift(stage.entry.ordinal, offset);
    if !isundefined(stage.count) then
      stage.count := shift(stage.count, offset);
    endif;
  endif;
end;

procedure rebase_sum(var target : Sum; word : Word; offset : Ordinal);
begin
  if target.valid & target.word = word then
    target.count := shift(target.count, offset);
  endif;
end;

procedure rebase(word : Word; offset : Ordinal);
begin
  for slot : 0 .. QUEUE_DEPTH - 1 do
    if slot < fill & queue[slot].word = word then
      queue[slot].ordinal := shift(queue[slot].ordinal, offset);
    endif;
  end;
  rebase_stage(address_stage, word, offset);
  rebase_stage(macro_stage, word, offset);
  rebase_stage(combine_stage, word, offset);
  rebase_sum(sum, word, offset);
  shadow_count[word] := shift(shadow_count[word], offset);
end;

function drained() : boolean;
begin
  return fill = 0
       & port.command = Idle
       & !address_stage.valid
       & !macro_stage.valid
       & !combine_stage.valid
       & !sum.valid;
end;

-- Cycles left before the pipeline drains if nothing more arrives, counted
-- for each item at its slowest. A cycle without arrivals must lower it.
function work() : Work;
var
  total : Work;
begin
  total := 7 * fill;
  if address_stage.valid then total := total + 6; endif;
  if macro_stage.valid   then total := total + 5; endif;
  if combine_stage.valid then total := total + 4; endif;
  if sum.valid           then total := total + 3; endif;
  if port.command = Write then total := total + 1; endif;
  return total;
end;

-- ----------------------------------------------------------------------------
-- Arbiter
-- ----------------------------------------------------------------------------

-- The head continues a chain when the entry issued last cycle names the
-- same word, so its predecessor's sum reaches the loop one cycle ahead of it.
function chained() : boolean;
begin
  return fill > 0
       & address_stage.valid
       & address_stage.entry.word = queue[0].word;
end;

function pending(word : Word) : boolean;
begin
  return (address_stage.valid & address_stage.entry.word = word)
       | (macro_stage.valid & macro_stage.entry.word = word)
       | (combine_stage.valid & combine_stage.entry.word = word)
       | (sum.valid & sum.word = word);
end;

-- A chained entry needs no port cycle, so it issues beside a write-back.
function head_issues() : boolean;
begin
  if fill = 0 then
    return false;
  elsif chained() then
    return true;
  endif;
  return !(sum.valid & !(combine_stage.valid & combine_stage.follow)) & !pending(queue[0].word);
end;

function pops() : 0 .. 1;
begin
  return head_issues() ? 1 : 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure clock();
var
  issue       : boolean;
  chain       : boolean;
  head        : Entry;
  read_data   : Llr;
  read_count  : Ordinal;
  base        : Llr;
  base_count  : Ordinal;
  total       : Wide;
  old_write   : Sum;
begin
  issue := head_issues();
  chain := chained();

  -- macro access
  undefine read_data;
  undefine read_count;
  if port.command = Read then
    assert address_stage.valid & !address_stage.follow
         & address_stage.entry.word = port.word "read without its entry";
    read_data := memory[port.word];
    read_count := 0;
  elsif port.command = Write then
    memory[port.word] := port.data;
    rebase(port.word, port.count);
  endif;

  undefine head;
  if issue then
    head := queue[0];
  endif;

  -- write-back straight from the sum
  if sum.valid & !(combine_stage.valid & combine_stage.follow) then
    old_write := sum;
  else
    clear_sum(old_write);
  endif;

  -- combine
  if combine_stage.valid then
    if combine_stage.follow then
      assert sum.valid & sum.word = combine_stage.entry.word "chained entry without its sum";
      base := sum.data;
      base_count := sum.count;
    else
      base := combine_stage.data;
      base_count := combine_stage.count;
    endif;
    assert base_count = combine_stage.entry.ordinal "entry combined out of order, lost or applied twice";
    total := base + combine_stage.entry.llr;
    cover "saturating add clips" total != saturate(total);
    sum.valid := true;
    sum.word := combine_stage.entry.word;
    sum.data := saturate(total);
    sum.count := next_ordinal(base_count);
  else
    clear_sum(sum);
  endif;

  -- read data register and macro cycle
  combine_stage := macro_stage;
  macro_stage := address_stage;
  if macro_stage.valid & !macro_stage.follow then
    macro_stage.data := read_data;
    macro_stage.count := read_count;
  endif;

  -- address register
  if old_write.valid then
    assert !issue | chain "merge read issued beside a write-back";
    port.command := Write;
    port.word := old_write.word;
    port.data := old_write.data;
    port.count := old_write.count;
  elsif issue & !chain then
    cover "merge read issues right after its own write-back"
      port.command = Write & port.word = head.word;
    undefine port;
    port.command := Read;
    port.word := head.word;
  else
    clear_port();
  endif;

  if issue then
    address_stage.valid := true;
    address_stage.follow := chain;
    address_stage.entry := head;
    undefine address_stage.data;
    undefine address_stage.count;
  else
    clear_stage(address_stage);
  endif;

  -- queue pop
  if issue then
    for slot : 1 .. QUEUE_DEPTH - 1 do
      queue[slot - 1] := queue[slot];
    end;
    undefine queue[QUEUE_DEPTH - 1];
    fill := fill - 1;
  endif;
end;

-- Arrivals join the queue after the edge's pop, in stream order, and the
-- shadow applies them in that same order.
procedure arrive(word : Word; llr : Llr);
begin
  assert fill < QUEUE_DEPTH "queue overflow";
  queue[fill].word := word;
  queue[fill].llr := llr;
  queue[fill].ordinal := shadow_count[word];
  fill := fill + 1;
  shadow[word] := saturate(shadow[word] + llr);
  shadow_count[word] := next_ordinal(shadow_count[word]);
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "cleared bank"
begin
  undefine queue;
  fill := 0;
  clear_port();
  clear_stage(address_stage);
  clear_stage(macro_stage);
  clear_stage(combine_stage);
  clear_sum(sum);
  for word : Word do
    memory[word] := 0;
    shadow[word] := 0;
    shadow_count[word] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cycles
-- ----------------------------------------------------------------------------

-- Arrivals may take the slot that the same edge frees, which covers either
-- choice for the queue's ready logic.

rule "no arrival"
var
  work_before : Work;
begin
  if drained() then
    clock();
    assert drained() "idle pipeline started work";
  else
    work_before := work();
    clock();
    assert work() < work_before "pipeline stalled with work in flight";
  endif;
end;

ruleset word : Word; llr : Llr do
  rule "one arrival"
    llr != 0 & fill - pops() + 1 <= QUEUE_DEPTH
  ==>
  begin
    clock();
    arrive(word, llr);
  end;
end;

ruleset first : Word; first_llr : Llr; second : Word; second_llr : Llr do
  rule "two arrivals"
    first_llr != 0 & second_llr != 0 & fill - pops() + 2 <= QUEUE_DEPTH
  ==>
  begin
    clock();
    arrive(first, first_llr);
    arrive(second, second_llr);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "drained memory matches the shadow"
  drained() -> forall word : Word do
                 memory[word] = shadow[word] & shadow_count[word] = 0
               end;

cover "w0, w1, w0 holds the third entry"
  fill > 0
  & !chained()
  & address_stage.valid
  & address_stage.entry.word != queue[0].word
  & macro_stage.valid
  & macro_stage.entry.word = queue[0].word;

cover "three entries in one chain"
  combine_stage.valid & combine_stage.follow
  & macro_stage.valid & macro_stage.follow;

cover "full queue"
  fill = QUEUE_DEPTH;
