-- ============================================================================
-- rpb_messages.m          Scoreboard protocol at message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- The design has 4 cores, 16 unit rows a CTU row, a window of 16 columns and
-- pictures counted modulo 8. The model keeps every rule and scales the sizes.
const
  CORES         : 3;
  HALVES        : 2;
  WIDTH         : 3;
  WINDOW        : 2;
  PICTURES      : 4;
  UNIT_LIMIT    : 1;
  REQUEST_LIMIT : 1;

-- Decoder schedule
-- LAG is the cores' wavefront lag in unit columns. REACH is the number of
-- columns right of its decode column that a consumer fetches. A producer
-- sends a marker after every MARKER_STEP columns and at the end of its row.
-- ONE_DECODE set to 1 makes each core decode one row at a time, so that its
-- consumer side reads picture p-1 of its row while its producer side sends
-- picture p.
const
  LAG           : 0;
  REACH         : 0;
  MARKER_STEP   : 1;
  ONE_DECODE    : 0;

-- In every picture the DISCARDING core starts its row with a configuration
-- packet, which is discarded, the OUTSIDE core starts with a fetch outside its
-- window, and the SKIPPING core may decode its last column without fetches,
-- so that it can reach the next picture before the units it skipped. The
-- PARTIAL core may decode a column with its upper fetch alone, so that one
-- request can arrive between two waiting consumer markers.
const
  DISCARDING    : 1;
  OUTSIDE       : 1;
  SKIPPING      : 0;
  PARTIAL       : 2;

const
  UNIT_ROWS     : CORES * HALVES;
  SLOT_ROWS     : 2 * HALVES;
  OUTSTANDING   : REQUEST_LIMIT + 1;
  MARKERS       : OUTSTANDING;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Core          : 0..CORES-1;
  Picture       : 0..PICTURES-1;
  UnitRow       : 0..UNIT_ROWS-1;
  Half          : 0..HALVES-1;
  Column        : 0..WIDTH-1;
  Progress      : 0..WIDTH;
  Place         : 0..WIDTH + LAG + REACH + 1;
  SlotRow       : 0..SLOT_ROWS-1;
  SlotColumn    : 0..WINDOW-1;
  Target        : 0..1;
  UnitIndex     : 0..UNIT_LIMIT-1;
  UnitCount     : 0..UNIT_LIMIT;
  RequestIndex  : 0..REQUEST_LIMIT-1;
  RequestCount  : 0..REQUEST_LIMIT;
  OutIndex      : 0..OUTSTANDING-1;
  OutCount      : 0..OUTSTANDING;
  MarkerIndex   : 0..MARKERS-1;
  MarkerCount   : 0..MARKERS;

  Slot : record
    valid       : boolean;
    picture     : Picture;
    y           : UnitRow;
    x           : Column;
  end;

  EntryKind : enum { UNIT, PRODUCER_MARKER, CONFIGURATION };

  Entry : record
    kind        : EntryKind;
    picture     : Picture;
    row         : Core;
    y           : UnitRow;
    x           : Column;
    column      : Progress;
    pending     : array [Target] of boolean;
  end;

  Request : record
    top         : UnitRow;
    bottom      : UnitRow;
    left        : Column;
    right       : Column;
  end;

  -- consumer marker and its count of earlier requests not yet issued
  Marker : record
    picture     : Picture;
    floor       : Column;
    ahead       : OutCount;
  end;

  Lane : record
    up          : boolean;

    units       : array [UnitIndex] of Entry;
    unit_count  : UnitCount;
    requests    : array [RequestIndex] of Request;
    request_count : RequestCount;

    -- picture and row given to arriving units by the last producer marker
    arrival_valid   : boolean;
    arrival_picture : Picture;

    -- producer progress
    made_valid      : boolean;
    made_picture    : Picture;
    made_column     : Progress;

    -- consumer position in effect
    floor_valid     : boolean;
    floor_picture   : Picture;
    floor           : Column;

    -- consumer markers waiting for earlier requests, oldest first
    markers         : array [MarkerIndex] of Marker;
    marker_count    : MarkerCount;

    -- reader
    reader_busy     : boolean;
    reader_request  : Request;
    reader_picture  : Picture;
  end;

  ProducerStage : enum { P_CONFIGURATION, P_START, P_DISCARD, P_UNIT, P_MARKER };

  Producer : record
    stage       : ProducerStage;
    picture     : Picture;
    column      : Column;
    half        : Half;
    credits     : UnitCount;
    intra       : boolean;
  end;

  ConsumerStage : enum { C_OUTSIDE, C_UPPER, C_LOWER, C_MARKER };

  Outstanding : record
    request     : Request;
    picture     : Picture;
    decode      : Column;
    outside     : boolean;
    y           : UnitRow;
    x           : Column;
  end;

  Consumer : record
    stage       : ConsumerStage;
    picture     : Picture;
    floor       : Column;
    credits     : RequestCount;
    linked      : boolean;
    waiting     : array [OutIndex] of Outstanding;
    count       : OutCount;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  configured    : boolean;
  rx_up         : array [Core] of boolean;
  lane          : array [Core] of Lane;
  window        : array [Core] of array [SlotRow] of array [SlotColumn] of Slot;
  producer      : array [Core] of Producer;
  consumer      : array [Core] of Consumer;

-- ----------------------------------------------------------------------------
-- Positions
-- ----------------------------------------------------------------------------

function Distance(a: Picture; b: Picture): Picture;
begin
  return (a + PICTURES - b) % PICTURES;
end;

function PictureLater(a: Picture; b: Picture): boolean;
begin
  return Distance(a, b) >= 1 & Distance(a, b) < PICTURES / 2;
end;

-- (ap, ax) later than (bp, bx) on one row
function ColumnLater(ap: Picture; ax: Place; bp: Picture; bx: Place): boolean;
begin
  if ap = bp then
    return ax > bx;
  end;
  return PictureLater(ap, bp);
end;

-- producer of row q has passed column x of picture p
function Passed(q: Core; p: Picture; x: Column): boolean;
begin
  return lane[q].made_valid & ColumnLater(lane[q].made_picture, lane[q].made_column, p, x);
end;

-- Every core is on picture p or the next one. The cores keep within one
-- picture of each other (three in the design), so that the scaled
-- comparison holds.
function MayLeave(p: Picture): boolean;
begin
  return forall i: Core do
           (producer[i].picture = p | PictureLater(producer[i].picture, p))
           & (consumer[i].picture = p | PictureLater(consumer[i].picture, p))
         end;
end;

-- ----------------------------------------------------------------------------
-- Geometry
-- ----------------------------------------------------------------------------

function HasTarget(y: UnitRow; t: Target): boolean;
begin
  if t = 0 then
    return true;
  end;
  if y % HALVES < HALVES / 2 then
    return y / HALVES >= 1;
  end;
  return y / HALVES + 1 < CORES;
end;

function TargetCore(y: UnitRow; t: Target): Core;
begin
  if t = 0 then
    return y / HALVES;
  end;
  if y % HALVES < HALVES / 2 then
    return y / HALVES - 1;
  end;
  return y / HALVES + 1;
end;

-- window rows are R*HALVES - HALVES/2 to R*HALVES + 3*HALVES/2 - 1
function InWindow(r: Core; floor: Column; request: Request): boolean;
begin
  return request.top + HALVES / 2 >= r * HALVES
       & request.bottom < r * HALVES + 3 * HALVES / 2
       & request.left >= floor
       & request.right < floor + WINDOW;
end;

function Covers(request: Request; y: UnitRow; x: Column): boolean;
begin
  return request.top <= y & y <= request.bottom & request.left <= x & x <= request.right;
end;

-- ----------------------------------------------------------------------------
-- Credits
-- ----------------------------------------------------------------------------

function UnitLimit(i: Core): UnitCount;
begin
  if configured then
    return UNIT_LIMIT;
  end;
  if i = 0 then
    return 1;
  end;
  return 0;
end;

function RequestLimit(i: Core): RequestCount;
begin
  if configured then
    return REQUEST_LIMIT;
  end;
  return 0;
end;

-- ----------------------------------------------------------------------------
-- Cores' decode positions
-- ----------------------------------------------------------------------------

-- producer q has sent every unit of picture p up to column x
function ProducerSent(q: Core; p: Picture; x: Place): boolean;
var
  column : Progress;
begin
  if producer[q].stage = P_CONFIGURATION | producer[q].stage = P_START then
    return false;
  end;

  column := producer[q].column;
  if producer[q].stage = P_MARKER then
    column := column + 1;
  end;
  return ColumnLater(producer[q].picture, column, p, x);
end;

-- producer q has sent every unit of picture p left of column x
function ProducerReached(q: Core; p: Picture; x: Place): boolean;
begin
  if x = 0 then
    return producer[q].stage != P_CONFIGURATION & producer[q].stage != P_START
         & (producer[q].picture = p | PictureLater(producer[q].picture, p));
  end;
  return ProducerSent(q, p, x - 1);
end;

-- consumer r has decoded picture p up to column x
function ConsumerDecoded(r: Core; p: Picture; x: Place): boolean;
var
  column : Progress;
begin
  if consumer[r].count > 0 then
    return ColumnLater(consumer[r].waiting[0].picture, consumer[r].waiting[0].decode, p, x);
  end;
  column := consumer[r].floor;
  if consumer[r].stage = C_MARKER then
    column := column + 1;
  end;
  return ColumnLater(consumer[r].picture, column, p, x);
end;

-- ----------------------------------------------------------------------------
-- Answers at the core
-- ----------------------------------------------------------------------------

procedure AnswerError(i: Core; request: Request);
var
  k : OutIndex;
begin
  assert consumer[i].count > 0 "answer without a request";
  assert consumer[i].waiting[0].request = request "answer out of request order";
  assert consumer[i].waiting[0].outside "error answer to a request inside the window";

  for k := 0 to OUTSTANDING - 1 do
    if k < OUTSTANDING - 1 then
      consumer[i].waiting[k] := consumer[i].waiting[k + 1];
    end;
  end;
  undefine consumer[i].waiting[OUTSTANDING - 1];
  consumer[i].count := consumer[i].count - 1;
end;

procedure AnswerWord(i: Core; request: Request; y: UnitRow; x: Column; word: Slot);
var
  k : OutIndex;
begin
  assert consumer[i].count > 0 "answer without a request";
  alias head: consumer[i].waiting[0] do
    assert head.request = request "answer out of request order";
    assert !head.outside "data answer to a request outside the window";
    assert head.y = y & head.x = x "word out of raster order";
    assert word.valid & word.picture = head.picture & word.y = y & word.x = x
      "word holds another position or picture";

    if x < head.request.right then
      head.x := x + 1;
    elsif y < head.request.bottom then
      head.y := y + 1;
      head.x := head.request.left;
    else
      for k := 0 to OUTSTANDING - 1 do
        if k < OUTSTANDING - 1 then
          consumer[i].waiting[k] := consumer[i].waiting[k + 1];
        end;
      end;
      undefine consumer[i].waiting[OUTSTANDING - 1];
      consumer[i].count := consumer[i].count - 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block actions
-- ----------------------------------------------------------------------------

procedure PopUnit(i: Core);
var
  k : UnitIndex;
begin
  for k := 0 to UNIT_LIMIT - 1 do
    if k < UNIT_LIMIT - 1 then
      lane[i].units[k] := lane[i].units[k + 1];
    end;
  end;
  undefine lane[i].units[UNIT_LIMIT - 1];
  lane[i].unit_count := lane[i].unit_count - 1;
end;

procedure PushUnit(i: Core; entry: Entry);
begin
  assert lane[i].unit_count < UNIT_LIMIT "unit queue overflow";
  lane[i].units[lane[i].unit_count] := entry;
  lane[i].unit_count := lane[i].unit_count + 1;
end;

-- requests in the queue and the reader
function Unissued(i: Core): OutCount;
begin
  if lane[i].reader_busy then
    return lane[i].request_count + 1;
  end;
  return lane[i].request_count;
end;

-- a request has been issued
procedure Issued(i: Core);
begin
  for k: MarkerIndex do
    if k < lane[i].marker_count then
      assert lane[i].markers[k].ahead > 0 "request issued behind a waiting consumer marker";
      lane[i].markers[k].ahead := lane[i].markers[k].ahead - 1;
    end;
  end;
end;

-- oldest waiting marker
procedure ApplyConsumerMarker(i: Core);
var
  k : OutIndex;
begin
  alias m: lane[i].markers[0] do
    for k := 0 to OUTSTANDING - 1 do
      if k < consumer[i].count then
        assert !ColumnLater(m.picture, m.floor,
                            consumer[i].waiting[k].picture, consumer[i].waiting[k].decode)
          "consumer marker took effect before an earlier request was issued";
      end;
    end;

    lane[i].floor_valid := true;
    lane[i].floor_picture := m.picture;
    lane[i].floor := m.floor;
  end;

  for n: MarkerIndex do
    if n < MARKERS - 1 then
      lane[i].markers[n] := lane[i].markers[n + 1];
    end;
  end;
  undefine lane[i].markers[MARKERS - 1];
  lane[i].marker_count := lane[i].marker_count - 1;
end;

-- Arrival of a packet that takes a unit credit. A discarded packet frees its
-- credit at once, so the block grants it again.
procedure ArriveUnitPacket(i: Core; entry: Entry);
var
  e : Entry;
begin
  assert rx_up[i] "packet with a credit before the lane left reset";
  e := entry;

  if e.kind = CONFIGURATION then
    if i != 0 | configured then
      return;
    end;
    PushUnit(i, e);
    return;
  end;

  if !configured then
    return;
  end;

  if e.kind = PRODUCER_MARKER then
    if e.row != i then
      return;
    end;
    lane[i].arrival_valid := true;
    lane[i].arrival_picture := e.picture;
    PushUnit(i, e);
    return;
  end;

  assert lane[i].arrival_valid "unit before the first producer marker";
  e.picture := lane[i].arrival_picture;
  e.row := i;
  e.pending[0] := true;
  e.pending[1] := HasTarget(e.y, 1);
  PushUnit(i, e);
end;

-- A marker replaces the newest waiting one only when no request arrived
-- between the two. Otherwise it queues behind it, since the requests between
-- them must be checked against the older marker.
procedure ArriveConsumerMarker(i: Core; p: Picture; floor: Column);
var
  ahead : OutCount;
  last  : MarkerCount;
begin
  if !rx_up[i] then
    return;
  end;
  lane[i].up := true;

  ahead := Unissued(i);
  last := lane[i].marker_count;
  if last > 0 then
    if lane[i].markers[last - 1].ahead = ahead then
      last := last - 1;
    end;
  end;

  assert last < MARKERS "consumer marker queue overflow";
  lane[i].markers[last].picture := p;
  lane[i].markers[last].floor := floor;
  lane[i].markers[last].ahead := ahead;
  lane[i].marker_count := last + 1;
end;

procedure ArriveRequest(i: Core; request: Request);
begin
  assert rx_up[i] "request before the lane left reset";
  assert lane[i].request_count < REQUEST_LIMIT "request queue overflow";
  lane[i].requests[lane[i].request_count] := request;
  lane[i].request_count := lane[i].request_count + 1;
end;

-- The old word of a slot must not be one that its consumer may still read.
procedure CheckOwnership(c: Core; s: Slot);
var
  k : OutIndex;
begin
  if !s.valid then
    return;
  end;
  assert !(lane[c].floor_valid & lane[c].floor_picture = s.picture & s.x >= lane[c].floor)
    "slot overwritten inside its consumer's window";
  for k := 0 to OUTSTANDING - 1 do
    if k < consumer[c].count then
      alias w: consumer[c].waiting[k] do
        assert !(!w.outside & w.picture = s.picture & Covers(w.request, s.y, s.x))
          "slot overwritten before its read was issued";
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block settling
-- ----------------------------------------------------------------------------

-- The block takes each of these steps as soon as its condition holds, so
-- they run after every event. The read pipeline model covers their timing.
procedure TakeRequest(i: Core);
var
  request : Request;
  k       : RequestIndex;
begin
  request := lane[i].requests[0];
  for k := 0 to REQUEST_LIMIT - 1 do
    if k < REQUEST_LIMIT - 1 then
      lane[i].requests[k] := lane[i].requests[k + 1];
    end;
  end;
  undefine lane[i].requests[REQUEST_LIMIT - 1];
  lane[i].request_count := lane[i].request_count - 1;

  assert lane[i].floor_valid "request before a consumer position";
  assert lane[i].floor_picture = consumer[i].waiting[0].picture
         & lane[i].floor = consumer[i].waiting[0].decode
    "request checked against another consumer position";
  if InWindow(i, lane[i].floor, request) then
    lane[i].reader_busy := true;
    lane[i].reader_request := request;
    lane[i].reader_picture := lane[i].floor_picture;
  else
    AnswerError(i, request);
    Issued(i);
  end;
end;

function ConfigurationReady(i: Core): boolean;
begin
  return forall j: Core do
           (j = i | lane[j].unit_count = 0) & lane[j].request_count = 0 & !lane[j].reader_busy
         end;
end;

procedure SettleLane(i: Core);
var
  changed : boolean;
begin
  changed := true;
  while changed do
    changed := false;

    -- consumer marker, then the requests behind it
    if lane[i].marker_count > 0 & lane[i].markers[0].ahead = 0 then
      ApplyConsumerMarker(i);
      changed := true;
    elsif !lane[i].reader_busy & lane[i].request_count > 0 then
      TakeRequest(i);
      changed := true;
    end;

    -- queue head
    if lane[i].unit_count > 0 then
      if lane[i].units[0].kind = PRODUCER_MARKER then
        lane[i].made_valid := true;
        lane[i].made_picture := lane[i].units[0].picture;
        lane[i].made_column := lane[i].units[0].column;
        PopUnit(i);
        changed := true;
      elsif lane[i].units[0].kind = CONFIGURATION & ConfigurationReady(i) then
        configured := true;
        PopUnit(i);
        changed := true;
      end;
    end;

    -- credits
    if lane[i].up & producer[i].credits + lane[i].unit_count < UnitLimit(i) then
      if producer[i].stage = P_CONFIGURATION then
        assert producer[i].credits = 0 "second credit before configuration";
      else
        assert producer[i].credits < UNIT_LIMIT "unit credit above the limit";
      end;
      producer[i].credits := producer[i].credits + 1;
      consumer[i].linked := true;
      changed := true;
    end;
    if lane[i].up & consumer[i].credits + lane[i].request_count < RequestLimit(i) then
      assert consumer[i].credits < REQUEST_LIMIT "request credit above the limit";
      consumer[i].credits := consumer[i].credits + 1;
      consumer[i].linked := true;
      changed := true;
    end;
  end;
end;

-- Only the configuration reaches across lanes, so the other lanes are
-- settled only until it has taken effect.
procedure Settle(i: Core);
var
  starting : boolean;
begin
  starting := !configured;
  SettleLane(i);
  if starting then
    for j: Core do
      SettleLane(j);
    end;
    for j: Core do
      SettleLane(j);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cores' sequences
-- ----------------------------------------------------------------------------

function FirstStage(i: Core): ConsumerStage;
begin
  if i = OUTSIDE then
    return C_OUTSIDE;
  end;
  return C_UPPER;
end;

function RowStage(i: Core): ProducerStage;
begin
  if i = DISCARDING then
    return P_DISCARD;
  end;
  return P_UNIT;
end;

function DecodeAllowed(i: Core): boolean;
begin
  return (i = 0 | ConsumerDecoded(i - 1, consumer[i].picture, consumer[i].floor + LAG))
       & (ONE_DECODE = 0
          | ProducerReached(i, (consumer[i].picture + 1) % PICTURES, consumer[i].floor));
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  configured := false;
  for i: Core do
    rx_up[i] := false;

    lane[i].up := false;
    undefine lane[i].units;
    lane[i].unit_count := 0;
    undefine lane[i].requests;
    lane[i].request_count := 0;
    lane[i].arrival_valid := false;
    undefine lane[i].arrival_picture;
    lane[i].made_valid := false;
    undefine lane[i].made_picture;
    undefine lane[i].made_column;
    lane[i].floor_valid := false;
    undefine lane[i].floor_picture;
    undefine lane[i].floor;
    undefine lane[i].markers;
    lane[i].marker_count := 0;
    lane[i].reader_busy := false;
    undefine lane[i].reader_request;
    undefine lane[i].reader_picture;

    for y: SlotRow do
      for x: SlotColumn do
        window[i][y][x].valid := false;
        undefine window[i][y][x].picture;
        undefine window[i][y][x].y;
        undefine window[i][y][x].x;
      end;
    end;

    if i = 0 then
      producer[i].stage := P_CONFIGURATION;
    else
      producer[i].stage := P_START;
    end;
    producer[i].picture := 0;
    producer[i].column := 0;
    producer[i].half := 0;
    producer[i].credits := 0;
    producer[i].intra := true;

    consumer[i].stage := FirstStage(i);
    consumer[i].picture := 0;
    consumer[i].floor := 0;
    consumer[i].credits := 0;
    consumer[i].linked := false;
    undefine consumer[i].waiting;
    consumer[i].count := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Lane start
-- ----------------------------------------------------------------------------

ruleset i: Core do

  rule "rx side leaves reset"
    !rx_up[i]
  ==>
  begin
    rx_up[i] := true;
  end;

  -- A marker sent while the rx side is in reset is lost, so the core repeats
  -- it until its first credit arrives.
  rule "core sends first consumer marker"
    !consumer[i].linked
  ==>
  begin
    ArriveConsumerMarker(i, consumer[i].picture, consumer[i].floor);
    Settle(i);
  end;

end;

-- ----------------------------------------------------------------------------
-- Producers
-- ----------------------------------------------------------------------------

ruleset i: Core do

  rule "core 0 sends configuration"
    producer[i].stage = P_CONFIGURATION & producer[i].credits > 0
  ==>
  var
    e : Entry;
  begin
    undefine e;
    e.kind := CONFIGURATION;
    producer[i].credits := producer[i].credits - 1;
    producer[i].stage := P_START;
    ArriveUnitPacket(i, e);
    Settle(i);
  end;

  rule "producer sends first marker"
    producer[i].stage = P_START & producer[i].credits > 0
  ==>
  var
    e : Entry;
  begin
    undefine e;
    e.kind := PRODUCER_MARKER;
    e.picture := producer[i].picture;
    e.row := i;
    e.column := 0;
    producer[i].credits := producer[i].credits - 1;
    producer[i].stage := RowStage(i);
    ArriveUnitPacket(i, e);
    Settle(i);
  end;

  -- discarded on lane 0 because the block is configured, elsewhere because
  -- of the lane
  rule "producer sends discarded configuration"
    producer[i].stage = P_DISCARD & producer[i].credits > 0
  ==>
  var
    e : Entry;
  begin
    undefine e;
    e.kind := CONFIGURATION;
    producer[i].credits := producer[i].credits - 1;
    producer[i].stage := P_UNIT;
    ArriveUnitPacket(i, e);
    Settle(i);
  end;

  rule "producer sends unit"
    producer[i].stage = P_UNIT & producer[i].credits > 0
    & (producer[i].half > 0
       | ((i = 0 | ProducerSent(i - 1, producer[i].picture, producer[i].column + LAG))
          & (ONE_DECODE = 0 | producer[i].intra
             | ConsumerDecoded(i, (producer[i].picture + PICTURES - 1) % PICTURES,
                               producer[i].column))))
  ==>
  var
    e : Entry;
  begin
    undefine e;
    e.kind := UNIT;
    e.y := i * HALVES + producer[i].half;
    e.x := producer[i].column;
    producer[i].credits := producer[i].credits - 1;
    if producer[i].half < HALVES - 1 then
      producer[i].half := producer[i].half + 1;
    elsif (producer[i].column + 1) % MARKER_STEP != 0 & producer[i].column < WIDTH - 1 then
      producer[i].half := 0;
      producer[i].column := producer[i].column + 1;
    else
      producer[i].half := 0;
      producer[i].stage := P_MARKER;
    end;
    ArriveUnitPacket(i, e);
    Settle(i);
  end;

  rule "producer sends column marker"
    producer[i].stage = P_MARKER & producer[i].credits > 0
    & (producer[i].column < WIDTH - 1 | MayLeave(producer[i].picture))
  ==>
  var
    e : Entry;
  begin
    undefine e;
    e.kind := PRODUCER_MARKER;
    e.row := i;
    if producer[i].column < WIDTH - 1 then
      producer[i].column := producer[i].column + 1;
      producer[i].stage := P_UNIT;
      e.picture := producer[i].picture;
      e.column := producer[i].column;
    else
      producer[i].column := 0;
      producer[i].picture := (producer[i].picture + 1) % PICTURES;
      producer[i].stage := RowStage(i);
      if ONE_DECODE = 1 then
        producer[i].intra := false;
      end;
      e.picture := producer[i].picture;
      e.column := 0;
    end;
    producer[i].credits := producer[i].credits - 1;
    ArriveUnitPacket(i, e);
    Settle(i);
  end;

end;

-- ----------------------------------------------------------------------------
-- Consumers
-- ----------------------------------------------------------------------------

-- The upper request covers the lower half of row R-1 and the upper half of
-- row R, the lower request the rest of the window, so that each checks two
-- producers. Both are clipped to the picture.
ruleset i: Core; lower: boolean do

  rule "consumer sends fetch"
    consumer[i].credits > 0
    & consumer[i].count < OUTSTANDING
    & (lower -> consumer[i].stage = C_LOWER)
    & (!lower -> consumer[i].stage = C_UPPER)
    & DecodeAllowed(i)
  ==>
  var
    request : Request;
    first   : -HALVES..UNIT_ROWS + 2 * HALVES;
    last    : -HALVES..UNIT_ROWS + 2 * HALVES;
    right   : 0..WIDTH + REACH;
  begin
    if lower then
      first := i * HALVES + HALVES / 2;
      last := i * HALVES + 3 * HALVES / 2 - 1;
    else
      first := i * HALVES - HALVES / 2;
      last := i * HALVES + HALVES / 2 - 1;
    end;
    if first < 0 then
      first := 0;
    end;
    if last > UNIT_ROWS - 1 then
      last := UNIT_ROWS - 1;
    end;
    request.top := first;
    request.bottom := last;
    request.left := consumer[i].floor;
    right := consumer[i].floor + REACH;
    if right > WIDTH - 1 then
      request.right := WIDTH - 1;
    else
      request.right := right;
    end;

    alias w: consumer[i].waiting[consumer[i].count] do
      w.request := request;
      w.picture := consumer[i].picture;
      w.decode := consumer[i].floor;
      w.outside := false;
      w.y := request.top;
      w.x := request.left;
    end;
    consumer[i].count := consumer[i].count + 1;
    consumer[i].credits := consumer[i].credits - 1;
    if lower then
      consumer[i].stage := C_MARKER;
    else
      consumer[i].stage := C_LOWER;
    end;
    ArriveRequest(i, request);
    Settle(i);
  end;

end;

ruleset i: Core do

  rule "consumer sends fetch outside the window"
    consumer[i].stage = C_OUTSIDE
    & consumer[i].credits > 0 & consumer[i].count < OUTSTANDING
  ==>
  var
    request : Request;
  begin
    request.top := i * HALVES;
    request.bottom := i * HALVES;
    request.left := consumer[i].floor + WINDOW;
    request.right := request.left;

    alias w: consumer[i].waiting[consumer[i].count] do
      w.request := request;
      w.picture := consumer[i].picture;
      w.decode := consumer[i].floor;
      w.outside := true;
      undefine w.y;
      undefine w.x;
    end;
    consumer[i].count := consumer[i].count + 1;
    consumer[i].credits := consumer[i].credits - 1;
    consumer[i].stage := C_UPPER;
    ArriveRequest(i, request);
    Settle(i);
  end;

  rule "consumer decodes a column without fetches"
    i = SKIPPING & consumer[i].stage = C_UPPER & consumer[i].floor = WIDTH - 1
    & DecodeAllowed(i)
  ==>
  begin
    consumer[i].stage := C_MARKER;
  end;

  rule "consumer decodes a column with its upper fetch only"
    i = PARTIAL & consumer[i].stage = C_LOWER
  ==>
  begin
    consumer[i].stage := C_MARKER;
  end;

  -- The floor rises once the fetches of its column are sent, before their
  -- answers return.
  rule "consumer sends floor marker"
    consumer[i].stage = C_MARKER
    & (consumer[i].floor < WIDTH - 1 | MayLeave(consumer[i].picture))
  ==>
  begin
    if consumer[i].floor < WIDTH - 1 then
      consumer[i].floor := consumer[i].floor + 1;
      consumer[i].stage := C_UPPER;
    else
      consumer[i].floor := 0;
      consumer[i].picture := (consumer[i].picture + 1) % PICTURES;
      consumer[i].stage := FirstStage(i);
    end;
    ArriveConsumerMarker(i, consumer[i].picture, consumer[i].floor);
    Settle(i);
  end;

end;

-- ----------------------------------------------------------------------------
-- Writer
-- ----------------------------------------------------------------------------

-- target of the queue head: write, drop or wait
function TargetWritable(i: Core; t: Target): boolean;
var
  c : Core;
begin
  c := TargetCore(lane[i].units[0].y, t);
  return lane[c].floor_valid & lane[c].floor_picture = lane[i].units[0].picture
       & lane[i].units[0].x < lane[c].floor + WINDOW;
end;

function TargetDropped(i: Core; t: Target): boolean;
var
  c : Core;
begin
  c := TargetCore(lane[i].units[0].y, t);
  return lane[c].floor_valid & PictureLater(lane[c].floor_picture, lane[i].units[0].picture);
end;

ruleset i: Core; t: Target do

  rule "writer serves a target of the queue head"
    lane[i].unit_count > 0
    & lane[i].units[0].kind = UNIT
    & lane[i].units[0].pending[t]
    & (TargetWritable(i, t) | TargetDropped(i, t))
  ==>
  var
    c : Core;
  begin
    alias head: lane[i].units[0] do
      if TargetWritable(i, t) then
        c := TargetCore(head.y, t);
        alias s: window[c][head.y % SLOT_ROWS][head.x % WINDOW] do
          CheckOwnership(c, s);
          s.valid := true;
          s.picture := head.picture;
          s.y := head.y;
          s.x := head.x;
        end;
      end;

      head.pending[t] := false;
      if !head.pending[0] & !head.pending[1] then
        PopUnit(i);
      end;
    end;
    Settle(i);
  end;

end;

-- ----------------------------------------------------------------------------
-- Reader
-- ----------------------------------------------------------------------------

-- A burst reads slots that no write can reach until it is issued, so the
-- model reads it in one step.
ruleset i: Core do

  rule "reader answers a request"
    lane[i].reader_busy
    & Passed(lane[i].reader_request.top / HALVES, lane[i].reader_picture,
             lane[i].reader_request.right)
    & Passed(lane[i].reader_request.bottom / HALVES, lane[i].reader_picture,
             lane[i].reader_request.right)
  ==>
  begin
    alias request: lane[i].reader_request do
      for y := request.top to request.bottom do
        for x := request.left to request.right do
          AnswerWord(i, request, y, x, window[i][y % SLOT_ROWS][x % WINDOW]);
        end;
      end;
    end;

    lane[i].reader_busy := false;
    undefine lane[i].reader_request;
    undefine lane[i].reader_picture;
    Issued(i);
    Settle(i);
  end;

end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- The request at place n of the lane's unissued requests will be checked
-- against the newest waiting marker that arrived before it, or else against
-- the position in effect. That must be the core's position when it sent the
-- request.
function CheckedAtOwnPosition(i: Core; n: OutIndex): boolean;
var
  picture : Picture;
  floor   : Column;
begin
  if !lane[i].floor_valid then
    return false;
  end;

  picture := lane[i].floor_picture;
  floor := lane[i].floor;
  for k: MarkerIndex do
    if k < lane[i].marker_count then
      if lane[i].markers[k].ahead <= n then
        picture := lane[i].markers[k].picture;
        floor := lane[i].markers[k].floor;
      end;
    end;
  end;
  return picture = consumer[i].waiting[n].picture & floor = consumer[i].waiting[n].decode;
end;

-- Every other property is an assertion where the event happens: ownership
-- at each write, data and order at each answer, the marker order where a
-- consumer marker takes effect, and deadlock by the verifier.
invariant "credits held and entries used within the limits"
  forall i: Core do
    producer[i].credits + lane[i].unit_count <= UnitLimit(i)
    & consumer[i].credits + lane[i].request_count <= RequestLimit(i)
  end;

invariant "each request checked against the last consumer marker before it"
  forall i: Core do
    forall j: RequestIndex do
      j >= lane[i].request_count | CheckedAtOwnPosition(i, Unissued(i) - lane[i].request_count + j)
    end
  end;
