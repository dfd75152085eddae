-- ============================================================================
-- llr_link.m : LLR credit link between lane and decoder
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  BEATS_MAX       : 4;
  CREDIT_MAX      : 3;

  -- Up to two messages a cycle through three outbound and two inbound
  -- register stages.
  OUTBOUND_SLOTS  : 6;
  INBOUND_SLOTS   : 4;
  CHANNEL_SLOTS   : 6;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Phase      : enum { Filling, Available, Reading };
  Kind       : enum { AvailRise, AvailFall, Beat, Start, Credit };
  BeatIndex  : 0 .. BEATS_MAX - 1;
  BeatCount  : 0 .. BEATS_MAX;
  Credits    : 0 .. CREDIT_MAX;
  Slot       : 0 .. CHANNEL_SLOTS - 1;

  Message : record
    kind   : Kind;
    index  : BeatIndex;
    last   : boolean;
  end;

  -- A channel stands for the register stages of one direction. They keep
  -- order and never stall, so only the number of messages in flight is
  -- bounded.
  Channel : record
    items  : array [Slot] of Message;
    fill   : 0 .. CHANNEL_SLOTS;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  to_decoder          : Channel;
  to_lane             : Channel;

  lane_phase          : Phase;
  lane_credits        : Credits;
  lane_sent           : BeatCount;
  slot_beats          : BeatCount;

  decoder_avail       : boolean;
  decoder_reading     : boolean;
  decoder_expected    : BeatCount;
  decoder_received    : BeatCount;
  decoder_outstanding : Credits;
  readouts_done       : boolean;

-- ----------------------------------------------------------------------------
-- Channels
-- ----------------------------------------------------------------------------

function room(channel : Channel; limit : 1 .. CHANNEL_SLOTS) : boolean;
begin
  return channel.fill < limit;
end;

procedure send(var channel : Channel; message : Message);
begin
  assert channel.fill < CHANNEL_SLOTS "channel overflow";
  channel.items[channel.fill] := message;
  channel.fill := channel.fill + 1;
end;

procedure take(var channel : Channel);
begin
  for slot : 1 .. CHANNEL_SLOTS - 1 do
    channel.items[slot - 1] := channel.items[slot];
  end;
  undefine channel.items[CHANNEL_SLOTS - 1];
  channel.fill := channel.fill - 1;
end;

procedure send_kind(var channel : Channel; kind : Kind);
var
  message : Message;
begin
  undefine message;
  message.kind := kind;
  send(channel, message);
end;

function in_flight(channel : Channel; kind : Kind) : 0 .. CHANNEL_SLOTS;
var
  count : 0 .. CHANNEL_SLOTS;
begin
  count := 0;
  for slot : Slot do
    if slot < channel.fill then
      if channel.items[slot].kind = kind then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function quiet() : boolean;
begin
  return to_decoder.fill = 0
       & to_lane.fill = 0
       & lane_phase = Filling
       & !decoder_reading;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "after reset"
begin
  undefine to_decoder;
  to_decoder.fill := 0;
  undefine to_lane;
  to_lane.fill := 0;

  lane_phase := Filling;
  lane_credits := 0;
  undefine lane_sent;
  undefine slot_beats;

  decoder_avail := false;
  decoder_reading := false;
  undefine decoder_expected;
  undefine decoder_received;
  decoder_outstanding := 0;
  readouts_done := false;
end;

-- ----------------------------------------------------------------------------
-- Lane
-- ----------------------------------------------------------------------------

ruleset beats : 1 .. BEATS_MAX do
  rule "buffer complete"
    lane_phase = Filling & room(to_decoder, OUTBOUND_SLOTS)
  ==>
  begin
    lane_phase := Available;
    slot_beats := beats;
    send_kind(to_decoder, AvailRise);
  end;
end;

-- The lane drops llr_avail in the cycle that it takes llr_start, so the
-- fall enters the outbound stages ahead of the first beat.
rule "lane takes start"
  to_lane.fill > 0
  & to_lane.items[0].kind = Start
  & room(to_decoder, OUTBOUND_SLOTS)
==>
begin
  take(to_lane);
  if lane_phase != Available then
    error "llr_start without llr_avail";
  endif;
  lane_phase := Reading;
  lane_sent := 0;
  send_kind(to_decoder, AvailFall);
end;

rule "lane takes credit"
  to_lane.fill > 0 & to_lane.items[0].kind = Credit
==>
begin
  take(to_lane);
  if lane_credits = CREDIT_MAX then
    error "credit counter overflow";
  endif;
  lane_credits := lane_credits + 1;
end;

rule "lane sends beat"
  lane_phase = Reading & lane_credits > 0 & room(to_decoder, OUTBOUND_SLOTS)
==>
var
  message : Message;
begin
  message.kind := Beat;
  message.index := lane_sent;
  message.last := lane_sent + 1 = slot_beats;
  send(to_decoder, message);
  lane_credits := lane_credits - 1;
  lane_sent := lane_sent + 1;
  if message.last then
    lane_phase := Filling;
    undefine lane_sent;
    undefine slot_beats;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Decoder
-- ----------------------------------------------------------------------------

rule "decoder grants credit"
  decoder_outstanding < CREDIT_MAX & room(to_lane, INBOUND_SLOTS)
==>
begin
  send_kind(to_lane, Credit);
  decoder_outstanding := decoder_outstanding + 1;
end;

-- The decoder starts once for each llr_avail that it sees and not again
-- until it has taken the beat with llr_last, because llr_avail stays high
-- at its side for the round trip after llr_start. It knows the readout
-- length from its own configuration.
rule "decoder starts"
  decoder_avail & !decoder_reading & room(to_lane, INBOUND_SLOTS)
==>
begin
  assert lane_phase = Available "decoder started on a stale llr_avail";
  send_kind(to_lane, Start);
  decoder_reading := true;
  decoder_expected := slot_beats;
  decoder_received := 0;
end;

rule "decoder takes avail"
  to_decoder.fill > 0 & to_decoder.items[0].kind != Beat
==>
begin
  if to_decoder.items[0].kind = AvailRise then
    if decoder_avail then
      error "llr_avail rose twice";
    endif;
    decoder_avail := true;
  else
    if !decoder_avail then
      error "llr_avail fell twice";
    endif;
    decoder_avail := false;
  endif;
  take(to_decoder);
end;

rule "decoder takes beat"
  to_decoder.fill > 0 & to_decoder.items[0].kind = Beat
==>
var
  message : Message;
begin
  message := to_decoder.items[0];
  take(to_decoder);
  if !decoder_reading then
    error "beat outside a readout";
  endif;
  if decoder_outstanding = 0 then
    error "beat without a credit";
  endif;
  if message.index != decoder_received then
    error "beat lost or repeated";
  endif;
  if message.last != (decoder_received + 1 = decoder_expected) then
    error "llr_last on the wrong beat";
  endif;
  decoder_outstanding := decoder_outstanding - 1;
  decoder_received := decoder_received + 1;
  if message.last then
    decoder_reading := false;
    undefine decoder_expected;
    undefine decoder_received;
    readouts_done := true;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every outstanding credit is held, in flight or spent on a beat in flight"
  decoder_outstanding = lane_credits
                      + in_flight(to_lane, Credit)
                      + in_flight(to_decoder, Beat);

invariant "one readout at a time"
  lane_phase = Reading -> decoder_reading;

liveness "link can always return to idle"
  quiet();

cover "longest readout"
  decoder_reading & decoder_received = BEATS_MAX - 1;

cover "credits carried into the next slot"
  readouts_done & lane_phase = Available & lane_credits = CREDIT_MAX;

cover "next llr_avail behind the last beat"
  to_decoder.fill > 1
  & to_decoder.items[0].kind = Beat
  & to_decoder.items[0].last
  & to_decoder.items[1].kind = AvailRise;

cover "llr_start in flight while the decoder still sees llr_avail"
  decoder_avail & in_flight(to_lane, Start) > 0;
