# expect: no complete path
/slack (MET)/d
/slack (VIOLATED)/d
