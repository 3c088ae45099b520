-- ============================================================================
-- rpb_pipeline.m          Writer and reader pipeline cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Two cores on CTU rows 0 and 1 write both windows, since the lower half of
-- row 0 and the upper half of row 1 go to both cores. The window is 2 unit
-- columns wide (16 in the design), so bank x[0] holds one column.
const
  CORES         : 2;
  HALVES        : 2;
  WIDTH         : 3;
  WINDOW        : 2;
  UNIT_LIMIT    : 2;
  REQUEST_LIMIT : 1;
  PROMOTION     : 4;

-- Cores' schedule, which meets the forward-progress condition. REACH is the
-- number of columns right of its decode column that a consumer fetches.
const
  LAG           : 0;
  REACH         : 1;

-- The OUTSIDE core starts each picture with a fetch outside its window. The
-- PARTIAL core may send its floor marker in the cycle of any fetch of its
-- decode column, so that one request can arrive between two waiting
-- consumer markers.
const
  OUTSIDE       : 1;
  PARTIAL       : 0;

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
  Bank          : 0..1;
  UnitRow       : 0..UNIT_ROWS-1;
  Half          : 0..HALVES-1;
  Column        : 0..WIDTH-1;
  Progress      : 0..WIDTH;
  Place         : 0..WIDTH + LAG + REACH + 1;
  SlotRow       : 0..SLOT_ROWS-1;
  SlotColumn    : 0..WINDOW-1;
  Target        : 0..1;
  Wait          : 0..PROMOTION;
  UnitIndex     : 0..UNIT_LIMIT-1;
  UnitCount     : 0..UNIT_LIMIT;
  RequestIndex  : 0..REQUEST_LIMIT-1;
  RequestCount  : 0..REQUEST_LIMIT;
  OutIndex      : 0..OUTSTANDING-1;
  OutCount      : 0..OUTSTANDING;
  MarkerIndex   : 0..MARKERS-1;
  MarkerCount   : 0..MARKERS;

  -- inputs of one cycle on one lane
  BeatChoice    : enum { NO_BEAT, PRODUCER_BEAT, CONSUMER_BEAT };
  RequestChoice : enum { NO_REQUEST, OUTSIDE_FETCH, UPPER_FETCH, LOWER_FETCH, WIDE_FETCH };

  Slot : record
    valid       : boolean;
    y           : UnitRow;
    x           : Column;
  end;

  EntryKind : enum { UNIT, PRODUCER_MARKER };

  Entry : record
    kind        : EntryKind;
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
    floor       : Progress;
    ahead       : OutCount;
  end;

  ReaderState : enum { R_IDLE, R_WAIT, R_BURST };

  Lane : record
    units       : array [UnitIndex] of Entry;
    unit_count  : UnitCount;
    requests    : array [RequestIndex] of Request;
    request_count : RequestCount;

    -- producer progress and consumer floor in the scoreboard
    made        : Progress;
    floor       : Progress;

    -- consumer markers waiting for earlier requests, oldest first
    markers     : array [MarkerIndex] of Marker;
    marker_count : MarkerCount;

    -- request check and burst sequencer
    reader      : ReaderState;
    request     : Request;
    reader_y    : UnitRow;
    reader_x    : Column;
  end;

  WriteRegister : record
    valid       : boolean;
    producer    : Core;
    y           : UnitRow;
    x           : Column;
    wait        : Wait;
  end;

  ProducerStage : enum { P_START, P_UNIT, P_MARKER, P_DONE };

  Producer : record
    stage       : ProducerStage;
    column      : Column;
    half        : Half;
    credits     : UnitCount;
  end;

  ConsumerStage : enum { C_OUTSIDE, C_FETCH, C_MARKER, C_DONE };

  Outstanding : record
    request     : Request;
    decode      : Column;
    outside     : boolean;
    y           : UnitRow;
    x           : Column;
  end;

  Consumer : record
    stage       : ConsumerStage;
    floor       : Column;
    upper       : boolean;
    lower       : boolean;
    credits     : RequestCount;
    waiting     : array [OutIndex] of Outstanding;
    count       : OutCount;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  lane          : array [Core] of Lane;
  write         : array [Core] of array [Bank] of WriteRegister;
  turn          : array [Core] of array [Bank] of Core;
  window        : array [Core] of array [SlotRow] of array [SlotColumn] of Slot;
  producer      : array [Core] of Producer;
  consumer      : array [Core] of Consumer;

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

function InWindow(r: Core; floor: Progress; request: Request): boolean;
begin
  return request.top + HALVES / 2 >= r * HALVES
       & request.bottom < r * HALVES + 3 * HALVES / 2
       & request.left >= floor
       & request.right < floor + WINDOW;
end;

-- producer of row q has passed column x
function Passed(q: Core; x: Column): boolean;
begin
  return lane[q].made > x;
end;

function ProducersPassed(request: Request): boolean;
begin
  return Passed(request.top / HALVES, request.right)
       & Passed(request.bottom / HALVES, request.right);
end;

-- (y, x) comes at or after (ny, nx) in the raster order of a request
function NotYetRead(request: Request; ny: UnitRow; nx: Column; y: UnitRow; x: Column): boolean;
begin
  return request.top <= y & y <= request.bottom & request.left <= x & x <= request.right
       & (y > ny | (y = ny & x >= nx));
end;

-- ----------------------------------------------------------------------------
-- Cores' decode positions
-- ----------------------------------------------------------------------------

function ProducerSent(q: Core; x: Place): boolean;
var
  column : Progress;
begin
  if producer[q].stage = P_START then
    return false;
  end;
  if producer[q].stage = P_DONE then
    return true;
  end;
  column := producer[q].column;
  if producer[q].stage = P_MARKER then
    column := column + 1;
  end;
  return column > x;
end;

function ConsumerDecoded(r: Core; x: Place): boolean;
var
  column : Progress;
begin
  if consumer[r].count > 0 then
    return consumer[r].waiting[0].decode > x;
  end;
  if consumer[r].stage = C_DONE then
    return true;
  end;

  column := consumer[r].floor;
  if consumer[r].stage = C_MARKER then
    column := column + 1;
  end;
  return column > x;
end;

-- ----------------------------------------------------------------------------
-- Cores' packets
-- ----------------------------------------------------------------------------

function ProducerReady(q: Core): boolean;
begin
  if producer[q].credits = 0 | producer[q].stage = P_DONE then
    return false;
  end;
  if producer[q].stage = P_UNIT & producer[q].half = 0 & q > 0 then
    return ProducerSent(q - 1, producer[q].column + LAG);
  end;
  return true;
end;

function ProducerPacket(q: Core): Entry;
var
  e : Entry;
begin
  undefine e;
  if producer[q].stage = P_UNIT then
    e.kind := UNIT;
    e.y := q * HALVES + producer[q].half;
    e.x := producer[q].column;
    e.pending[0] := true;
    e.pending[1] := HasTarget(e.y, 1);
  else
    e.kind := PRODUCER_MARKER;
    if producer[q].stage = P_START then
      e.column := 0;
    else
      e.column := producer[q].column + 1;
    end;
  end;
  return e;
end;

procedure ProducerAdvance(q: Core);
begin
  producer[q].credits := producer[q].credits - 1;
  if producer[q].stage = P_START then
    producer[q].stage := P_UNIT;
  elsif producer[q].stage = P_UNIT then
    if producer[q].half < HALVES - 1 then
      producer[q].half := producer[q].half + 1;
    else
      producer[q].half := 0;
      producer[q].stage := P_MARKER;
    end;
  elsif producer[q].column < WIDTH - 1 then
    producer[q].column := producer[q].column + 1;
    producer[q].stage := P_UNIT;
  else
    producer[q].stage := P_DONE;
  end;
end;

function DecodeAllowed(r: Core): boolean;
begin
  return r = 0 | ConsumerDecoded(r - 1, consumer[r].floor + LAG);
end;

function RequestReady(r: Core; choice: RequestChoice): boolean;
begin
  if consumer[r].credits = 0 | consumer[r].count = OUTSTANDING then
    return false;
  end;
  if choice = OUTSIDE_FETCH then
    return consumer[r].stage = C_OUTSIDE;
  end;
  if consumer[r].stage != C_FETCH | !DecodeAllowed(r) then
    return false;
  end;
  if choice = LOWER_FETCH | choice = WIDE_FETCH then
    return !consumer[r].lower;
  end;
  return !(consumer[r].upper & consumer[r].lower);
end;

-- the fetch completes the fetches of its column
function LastFetch(r: Core; choice: RequestChoice): boolean;
begin
  return ((choice = LOWER_FETCH | choice = WIDE_FETCH) & consumer[r].upper)
       | (choice = UPPER_FETCH & consumer[r].lower);
end;

-- The upper fetch covers the lower half of row R-1 and the upper half of row
-- R in the decode column, the lower fetch the rest of the window, one column
-- wide or REACH columns wider, each clipped to the picture. The core sends
-- them in either order, and may repeat the upper fetch before the lower one,
-- as a second prediction from the same reference does. A fetch one column
-- wide holds one bank for its whole burst.
function ConsumerRequest(r: Core; choice: RequestChoice): Request;
var
  request : Request;
  first   : -HALVES..UNIT_ROWS + 2 * HALVES;
  last    : -HALVES..UNIT_ROWS + 2 * HALVES;
  right   : 0..WIDTH + REACH;
begin
  if choice = OUTSIDE_FETCH then
    request.top := r * HALVES;
    request.bottom := r * HALVES;
    request.left := consumer[r].floor + WINDOW;
    request.right := request.left;
    return request;
  end;

  if choice = LOWER_FETCH | choice = WIDE_FETCH then
    first := r * HALVES + HALVES / 2;
    last := r * HALVES + 3 * HALVES / 2 - 1;
  else
    first := r * HALVES - HALVES / 2;
    last := r * HALVES + HALVES / 2 - 1;
  end;
  if first < 0 then
    first := 0;
  end;
  if last > UNIT_ROWS - 1 then
    last := UNIT_ROWS - 1;
  end;
  request.top := first;
  request.bottom := last;
  request.left := consumer[r].floor;
  right := consumer[r].floor;
  if choice = WIDE_FETCH then
    right := right + REACH;
  end;
  if right > WIDTH - 1 then
    request.right := WIDTH - 1;
  else
    request.right := right;
  end;
  return request;
end;

procedure ConsumerSends(r: Core; choice: RequestChoice);
begin
  alias w: consumer[r].waiting[consumer[r].count] do
    w.request := ConsumerRequest(r, choice);
    w.decode := consumer[r].floor;
    w.outside := choice = OUTSIDE_FETCH;
    w.y := w.request.top;
    w.x := w.request.left;
  end;
  consumer[r].count := consumer[r].count + 1;
  consumer[r].credits := consumer[r].credits - 1;

  if choice = OUTSIDE_FETCH then
    consumer[r].stage := C_FETCH;
  elsif LastFetch(r, choice) then
    consumer[r].stage := C_MARKER;
  elsif choice = UPPER_FETCH then
    consumer[r].upper := true;
  else
    consumer[r].lower := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Answers at the core
-- ----------------------------------------------------------------------------

procedure PopAnswered(r: Core);
var
  k : OutIndex;
begin
  for k := 0 to OUTSTANDING - 1 do
    if k < OUTSTANDING - 1 then
      consumer[r].waiting[k] := consumer[r].waiting[k + 1];
    end;
  end;
  undefine consumer[r].waiting[OUTSTANDING - 1];
  consumer[r].count := consumer[r].count - 1;
end;

procedure AnswerError(r: Core; request: Request);
begin
  assert consumer[r].count > 0 "answer without a request";
  assert consumer[r].waiting[0].request = request "answer out of request order";
  assert consumer[r].waiting[0].outside "error answer to a request inside the window";
  PopAnswered(r);
end;

procedure AnswerWord(r: Core; request: Request; y: UnitRow; x: Column; word: Slot);
begin
  assert consumer[r].count > 0 "answer without a request";
  alias head: consumer[r].waiting[0] do
    assert head.request = request "answer out of request order";
    assert !head.outside "data answer to a request outside the window";
    assert head.y = y & head.x = x "word out of raster order";
    assert word.valid & word.y = y & word.x = x
      "word holds another position or picture";

    if x < request.right then
      head.x := x + 1;
    elsif y < request.bottom then
      head.y := y + 1;
      head.x := request.left;
    else
      PopAnswered(r);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties checked at the bank
-- ----------------------------------------------------------------------------

-- The old word of a slot must not be one that its consumer may still read.
procedure CheckOwnership(c: Core; s: Slot);
var
  k : OutIndex;
begin
  if !s.valid then
    return;
  end;
  assert s.x < lane[c].floor "slot overwritten inside its consumer's window";
  for k := 0 to OUTSTANDING - 1 do
    if k < consumer[c].count then
      alias w: consumer[c].waiting[k] do
        assert w.outside | !NotYetRead(w.request, w.y, w.x, s.y, s.x)
          "slot overwritten before its read was issued";
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Consumer markers
-- ----------------------------------------------------------------------------

-- requests in the queue and the reader
function Unissued(i: Core): OutCount;
begin
  if lane[i].reader != R_IDLE then
    return lane[i].request_count + 1;
  end;
  return lane[i].request_count;
end;

-- A marker replaces the newest waiting one only when no request arrived
-- between the two. Otherwise it queues behind it, since the requests between
-- them must be checked against the older marker.
procedure ArriveConsumerMarker(i: Core; floor: Progress);
var
  ahead : OutCount;
  last  : MarkerCount;
begin
  ahead := Unissued(i);
  last := lane[i].marker_count;
  if last > 0 then
    if lane[i].markers[last - 1].ahead = ahead then
      last := last - 1;
    end;
  end;

  assert last < MARKERS "consumer marker queue overflow";
  lane[i].markers[last].floor := floor;
  lane[i].markers[last].ahead := ahead;
  lane[i].marker_count := last + 1;
end;

-- The request at place n of the lane's unissued requests will be checked
-- against the newest waiting marker that arrived before it, or else against
-- the floor in effect. That must be the core's floor when it sent the
-- request.
function CheckedAtOwnFloor(i: Core; n: OutIndex): boolean;
var
  floor : Progress;
begin
  floor := lane[i].floor;
  for k: MarkerIndex do
    if k < lane[i].marker_count then
      if lane[i].markers[k].ahead <= n then
        floor := lane[i].markers[k].floor;
      end;
    end;
  end;
  return floor = consumer[i].waiting[n].decode;
end;

-- ----------------------------------------------------------------------------
-- One core_clk cycle
-- ----------------------------------------------------------------------------

procedure Cycle(beat0: BeatChoice; ask0: RequestChoice; beat1: BeatChoice; ask1: RequestChoice);
var
  beat       : array [Core] of BeatChoice;
  ask        : array [Core] of RequestChoice;
  arriving   : array [Core] of Request;
  packet     : array [Core] of Entry;
  bypassed   : array [Core] of boolean;
  issued     : array [Core] of OutCount;
  wants      : array [Core] of boolean;
  word_bank  : array [Core] of Bank;
  floor_now  : array [Core] of Progress;
  apply      : array [Core] of boolean;
  loaded_now : array [Core] of array [Bank] of boolean;
  head_kind  : array [Core] of EntryKind;
  head_valid : array [Core] of boolean;
  held       : boolean;
  source     : Request;
  has_source : boolean;
  q          : Core;
  t          : Target;
  candidate  : Core;
  found      : boolean;
  busy       : boolean;
  k          : RequestIndex;
begin
  beat[0] := beat0;
  ask[0] := ask0;
  beat[1] := beat1;
  ask[1] := ask1;

  -- register values at the start of the cycle
  for i: Core do
    floor_now[i] := lane[i].floor;
    apply[i] := lane[i].marker_count > 0 & lane[i].markers[0].ahead = 0;
    head_valid[i] := lane[i].unit_count > 0;
    if head_valid[i] then
      head_kind[i] := lane[i].units[0].kind;
    else
      head_kind[i] := PRODUCER_MARKER;
    end;
    for b: Bank do
      loaded_now[i][b] := write[i][b].valid;
    end;
    issued[i] := 0;
    wants[i] := false;
    word_bank[i] := 0;
    bypassed[i] := false;
  end;

  -- packets on the lanes in this cycle
  for i: Core do
    if ask[i] != NO_REQUEST then
      arriving[i] := ConsumerRequest(i, ask[i]);
      ConsumerSends(i, ask[i]);
    else
      undefine arriving[i];
    end;
    if beat[i] = PRODUCER_BEAT then
      packet[i] := ProducerPacket(i);
      ProducerAdvance(i);
    else
      undefine packet[i];
    end;
  end;

  -- Request check. A request is checked, and its first word asks for its
  -- bank, in the cycle in which it reaches the reader, from the queue or
  -- bypassing the empty queue. A request behind a waiting consumer marker
  -- is held until the marker has taken effect.
  for i: Core do
    held := lane[i].marker_count > 0 & lane[i].markers[0].ahead = 0;
    if lane[i].reader = R_IDLE & !held then
      has_source := false;
      if lane[i].request_count > 0 then
        source := lane[i].requests[0];
        for k := 0 to REQUEST_LIMIT - 1 do
          if k < REQUEST_LIMIT - 1 then
            lane[i].requests[k] := lane[i].requests[k + 1];
          end;
        end;
        undefine lane[i].requests[REQUEST_LIMIT - 1];
        lane[i].request_count := lane[i].request_count - 1;
        has_source := true;
      elsif ask[i] != NO_REQUEST then
        source := arriving[i];
        bypassed[i] := true;
        has_source := true;
      end;

      if has_source then
        assert floor_now[i] = consumer[i].waiting[0].decode
          "request checked against another consumer position";
        if InWindow(i, floor_now[i], source) then
          lane[i].reader := R_WAIT;
          lane[i].request := source;
          lane[i].reader_y := source.top;
          lane[i].reader_x := source.left;
        else
          AnswerError(i, source);
          issued[i] := issued[i] + 1;
        end;
      end;
    end;

    if lane[i].reader = R_WAIT then
      if ProducersPassed(lane[i].request) then
        lane[i].reader := R_BURST;
      end;
    end;
    if lane[i].reader = R_BURST then
      wants[i] := true;
      word_bank[i] := lane[i].reader_x % 2;
    end;
  end;

  -- Bank port. A read goes ahead of a write, except that a write that has
  -- waited PROMOTION cycles goes first.
  for i: Core do
    for b: Bank do
      alias w: write[i][b] do
        if w.valid & (!(wants[i] & word_bank[i] = b) | w.wait = PROMOTION) then
          alias s: window[i][w.y % SLOT_ROWS][w.x % WINDOW] do
            CheckOwnership(i, s);
            s.valid := true;
            s.y := w.y;
            s.x := w.x;
          end;
          w.valid := false;
          undefine w.producer;
          undefine w.y;
          undefine w.x;
          undefine w.wait;
        elsif wants[i] & word_bank[i] = b then
          AnswerWord(i, lane[i].request, lane[i].reader_y, lane[i].reader_x,
                     window[i][lane[i].reader_y % SLOT_ROWS][lane[i].reader_x % WINDOW]);
          if w.valid then
            assert w.wait < PROMOTION "write waited past its promotion";
            w.wait := w.wait + 1;
          end;

          if lane[i].reader_x < lane[i].request.right then
            lane[i].reader_x := lane[i].reader_x + 1;
          elsif lane[i].reader_y < lane[i].request.bottom then
            lane[i].reader_y := lane[i].reader_y + 1;
            lane[i].reader_x := lane[i].request.left;
          else
            lane[i].reader := R_IDLE;
            undefine lane[i].request;
            undefine lane[i].reader_y;
            undefine lane[i].reader_x;
            issued[i] := issued[i] + 1;
          end;
        end;
      end;
    end;
  end;

  -- Writer. Each write register that was empty at the start of the cycle
  -- takes a target of a queue head, producers in turn, when the target's
  -- consumer floor allows it.
  for i: Core do
    for b: Bank do
      if !loaded_now[i][b] then
        found := false;
        for n: Core do
          q := (turn[i][b] + n) % CORES;
          if !found & head_valid[q] & head_kind[q] = UNIT then
            alias h: lane[q].units[0] do
              for u: Target do
                if !found & h.pending[u] & TargetCore(h.y, u) = i & h.x % 2 = b
                   & h.x < floor_now[i] + WINDOW then
                  found := true;
                  candidate := q;
                  t := u;
                end;
              end;
            end;
          end;
        end;

        if found then
          alias h: lane[candidate].units[0] do
            write[i][b].valid := true;
            write[i][b].producer := candidate;
            write[i][b].y := h.y;
            write[i][b].x := h.x;
            write[i][b].wait := 0;
            h.pending[t] := false;
          end;
          turn[i][b] := (candidate + 1) % CORES;
        end;
      end;
    end;
  end;

  -- Queue heads. A producer marker takes effect once no write register
  -- holds a write of its producer.
  for i: Core do
    if head_valid[i] then
      if head_kind[i] = UNIT then
        if !lane[i].units[0].pending[0] & !lane[i].units[0].pending[1] then
          for k2: UnitIndex do
            if k2 < UNIT_LIMIT - 1 then
              lane[i].units[k2] := lane[i].units[k2 + 1];
            end;
          end;
          undefine lane[i].units[UNIT_LIMIT - 1];
          lane[i].unit_count := lane[i].unit_count - 1;
        end;
      else
        busy := false;
        for w: Core do
          for b: Bank do
            if write[w][b].valid then
              if write[w][b].producer = i then
                busy := true;
              end;
            end;
          end;
        end;
        if !busy then
          lane[i].made := lane[i].units[0].column;
          for k2: UnitIndex do
            if k2 < UNIT_LIMIT - 1 then
              lane[i].units[k2] := lane[i].units[k2 + 1];
            end;
          end;
          undefine lane[i].units[UNIT_LIMIT - 1];
          lane[i].unit_count := lane[i].unit_count - 1;
        end;
      end;
    end;
  end;

  -- Consumer markers in arrival order. The oldest takes effect at the end of
  -- the cycle if it had no earlier request left at its start.
  for i: Core do
    if apply[i] then
      for n: OutIndex do
        if n < consumer[i].count then
          assert consumer[i].waiting[n].decode >= lane[i].markers[0].floor
            "consumer marker took effect before an earlier request was issued";
        end;
      end;
      lane[i].floor := lane[i].markers[0].floor;
      for m: MarkerIndex do
        if m < MARKERS - 1 then
          lane[i].markers[m] := lane[i].markers[m + 1];
        end;
      end;
      undefine lane[i].markers[MARKERS - 1];
      lane[i].marker_count := lane[i].marker_count - 1;
    end;

    for m: MarkerIndex do
      if m < lane[i].marker_count then
        assert lane[i].markers[m].ahead >= issued[i] "request issued behind a waiting consumer marker";
        lane[i].markers[m].ahead := lane[i].markers[m].ahead - issued[i];
      end;
    end;
  end;

  -- Arrivals
  for i: Core do
    if ask[i] != NO_REQUEST & !bypassed[i] then
      assert lane[i].request_count < REQUEST_LIMIT "request queue overflow";
      lane[i].requests[lane[i].request_count] := arriving[i];
      lane[i].request_count := lane[i].request_count + 1;
    end;
    if beat[i] = PRODUCER_BEAT then
      assert lane[i].unit_count < UNIT_LIMIT "unit queue overflow";
      lane[i].units[lane[i].unit_count] := packet[i];
      lane[i].unit_count := lane[i].unit_count + 1;
    elsif beat[i] = CONSUMER_BEAT then
      consumer[i].upper := false;
      consumer[i].lower := false;
      if consumer[i].floor < WIDTH - 1 then
        consumer[i].floor := consumer[i].floor + 1;
        consumer[i].stage := C_FETCH;
        ArriveConsumerMarker(i, consumer[i].floor);
      else
        consumer[i].stage := C_DONE;
        ArriveConsumerMarker(i, WIDTH);
      end;
    end;
  end;

  -- Credits, one of each kind a cycle, seen by the core in the next cycle
  for i: Core do
    if producer[i].credits + lane[i].unit_count < UNIT_LIMIT then
      producer[i].credits := producer[i].credits + 1;
    end;
    if consumer[i].credits + lane[i].request_count < REQUEST_LIMIT then
      consumer[i].credits := consumer[i].credits + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure Reset();
begin
  for i: Core do
    undefine lane[i].units;
    lane[i].unit_count := 0;
    undefine lane[i].requests;
    lane[i].request_count := 0;
    lane[i].made := 0;
    lane[i].floor := 0;
    undefine lane[i].markers;
    lane[i].marker_count := 0;
    lane[i].reader := R_IDLE;
    undefine lane[i].request;
    undefine lane[i].reader_y;
    undefine lane[i].reader_x;

    for b: Bank do
      write[i][b].valid := false;
      undefine write[i][b].producer;
      undefine write[i][b].y;
      undefine write[i][b].x;
      undefine write[i][b].wait;
      turn[i][b] := 0;
    end;

    for y: SlotRow do
      for x: SlotColumn do
        window[i][y][x].valid := false;
        undefine window[i][y][x].y;
        undefine window[i][y][x].x;
      end;
    end;

    producer[i].stage := P_START;
    producer[i].column := 0;
    producer[i].half := 0;
    producer[i].credits := UNIT_LIMIT;

    if i = OUTSIDE then
      consumer[i].stage := C_OUTSIDE;
    else
      consumer[i].stage := C_FETCH;
    end;
    consumer[i].floor := 0;
    consumer[i].upper := false;
    consumer[i].lower := false;
    consumer[i].credits := REQUEST_LIMIT;
    undefine consumer[i].waiting;
    consumer[i].count := 0;
  end;
end;

startstate "reset"
begin
  Reset();
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

function BeatReady(i: Core; choice: BeatChoice; ask: RequestChoice): boolean;
begin
  if choice = PRODUCER_BEAT then
    return ProducerReady(i);
  end;
  if choice = CONSUMER_BEAT then
    -- a marker can share its cycle with the last fetch of its column, or
    -- with any fetch on the PARTIAL core
    return (consumer[i].stage = C_MARKER & ask = NO_REQUEST)
         | (consumer[i].stage = C_FETCH & LastFetch(i, ask))
         | (i = PARTIAL & consumer[i].stage = C_FETCH & ask != NO_REQUEST);
  end;
  return true;
end;

ruleset beat0: BeatChoice; ask0: RequestChoice; beat1: BeatChoice; ask1: RequestChoice do

  rule "cycle"
    BeatReady(0, beat0, ask0) & BeatReady(1, beat1, ask1)
    & (ask0 = NO_REQUEST | RequestReady(0, ask0))
    & (ask1 = NO_REQUEST | RequestReady(1, ask1))
  ==>
  begin
    Cycle(beat0, ask0, beat1, ask1);
  end;

end;

function PictureDone(): boolean;
begin
  return forall i: Core do
           producer[i].stage = P_DONE & consumer[i].stage = C_DONE & consumer[i].count = 0
           & lane[i].unit_count = 0 & lane[i].request_count = 0 & lane[i].marker_count = 0
           & lane[i].reader = R_IDLE
           & write[i][0].valid = false & write[i][1].valid = false
         end;
end;

-- A finished picture returns to the start, so that only a deadlock leaves
-- the model with no cycle that changes its state.
rule "picture finished"
  PictureDone()
==>
begin
  Reset();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "each request checked against the last consumer marker before it"
  forall i: Core do
    forall j: RequestIndex do
      j >= lane[i].request_count | CheckedAtOwnFloor(i, Unissued(i) - lane[i].request_count + j)
    end
  end;
