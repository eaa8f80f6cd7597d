LONG_TESTS = ("test_synthesize_and_pack", "test_four_state_on_design", "test_four_state_fails_on_unknown_output",
              "test_event_path_case[lane_enable_writes]", "test_event_path_case[return_realigned]",
              "test_event_path_case[late_sender]", "test_event_path_case[tag_after_latch]")


def pytest_collection_modifyitems(config, items):
    # The tests that take minutes are handed out first, each to its own
    # worker. xdist starts every worker on a batch of len(items) / workers / 4
    # consecutive tests, so the long tests are placed one batch apart.
    long_tests = [item for name in LONG_TESTS for item in items if item.name == name]
    rest = [item for item in items if item.name not in LONG_TESTS]
    workers = getattr(config, "workerinput", {}).get("workercount", 1)
    batch = max(len(items) // workers // 4, 2) if workers > 1 else 1
    ordered = []
    for item in long_tests:
        ordered += [item] + rest[:batch - 1]
        rest = rest[batch - 1:]
    items[:] = ordered + rest
